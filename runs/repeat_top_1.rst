repeat_top_1
============

Whether the top's last two stages repeat exactly at their fixed thread
count (eleven). A copy of the build folder's top (top_route_16) in
``/var/cache/repeat-build``, with the engine build linked, and a clone of
commit f24d8a0 at ``/var/cache/repeat-clone``; each stage was made again by
removing its stamp and running its make target, and its output compared
with the signed-off build's.

Hold patch stage (``make top-eco-patch``, 20 minutes), from the same
``eco_swap.odb``: the same 29 buffers at the same pins and the same 58 nets,
and a database identical byte for byte with the signed-off one (MD5
``b47541a1c697501ec6b8f3dc0a8dfb88`` both; the DEFs written from them are
identical too).

Flavour swap stage (``make top-eco-swap``, 15 minutes), from the same
``eco_final.odb``: the extraction is the same (``final.spef`` differs only
in its date line), and every ``eco_swap:`` line of the log is the same
(143 swaps; setup 0.0 ps at every corner, hold +15.1 / +11.7 / -1.8 ps at
SS / TT / FF before the patch stage). The database is not the same: six
cells within 19 um of each other in the north strip, at x 834 to 852 um
and y 277 to 279 um, took the other flavour of the two (``hold11676``,
``hold11677``, ``hold16954``, ``hold16968``, ``input507``, ``input509``;
LVT for RVT or back), three each way. Why was not traced. The swap rounds
pick cells from ``find_timing_paths`` at each corner, and cells on paths
of equal slack may come in another order from a multi-threaded search;
that is a guess, not a finding.

So a rebuild from the committed files reproduces the hold patch stage on
the same input, but not the swap stage, and every stage after it then
starts from a slightly different database. The stages before the swap
stage were not tried.

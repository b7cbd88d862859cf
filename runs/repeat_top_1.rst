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
identical too). The last lines of the stage's log::

   eco_patch: 29 hold buffers
   eco_patch: 58 nets to route again
   eco_patch: wrote /var/cache/repeat-clone/build/pfe_top/eco_patch.odb

   b47541a1c697501ec6b8f3dc0a8dfb88  /var/cache/pfe-build/pfe_top/eco_patch.odb
   b47541a1c697501ec6b8f3dc0a8dfb88  /var/cache/repeat-build/pfe_top/eco_patch.odb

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
that is a guess, not a finding. The last lines of the stage's log, the
same in both runs, and the differing cells in the DEFs written from the two
databases (signed-off build first)::

   eco_swap: slew, 2 drivers of nets over the limit, 2 one flavour faster setup / hold (ps) slow 0.0 / 15.1, typical 0.0 / 11.7, fast 0.0 / -1.8; 0 pins over the slew limit
   eco_swap: 143 flavour swaps

   4e5d51b4e6d318be83b069f57352f3b5  /var/cache/pfe-build/pfe_top/eco_swap.odb
   5cb614cfca29a698dec57edf8ee514a6  /var/cache/repeat-build/pfe_top/eco_swap.odb

   <     - hold11676 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 848016 278910 ) FS ;
   <     - hold11677 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 833868 277020 ) N ;
   >     - hold11676 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 848016 278910 ) FS ;
   >     - hold11677 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 833868 277020 ) N ;
   <     - hold16954 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 852228 278910 ) FS ;
   >     - hold16954 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 852228 278910 ) FS ;
   <     - hold16968 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 840942 278370 ) FS ;
   >     - hold16968 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 840942 278370 ) FS ;
   <     - input507 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 834300 277560 ) N ;
   >     - input507 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 834300 277560 ) N ;
   <     - input509 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 840186 278100 ) N ;
   >     - input509 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 840186 278100 ) N ;

The routed wires are the same in both DEFs; only those six cells' lines differ.

So a rebuild from the committed files reproduces the hold patch stage on
the same input, but not the swap stage, and every stage after it then
starts from a slightly different database. The stages before the swap
stage were not tried.

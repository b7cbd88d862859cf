top_route_8
===========

The top built in a fresh build folder with 12 threads (``make top-final
top-routed-picture``) on the views of engine_route_3, with the flow of
commit 012f9d3 up to detailed route and of commit 2123516 from the buffer
ECO on (the later commit changed only the engine's use of that stage).
It is the first top with the clock ECO stage and the buffer ECO stage in
the flow, clock-gate clones cut by spread (commit 4c2e339), and the
lockup latches of the scan chains as ``DLLx2`` with a ``BUFx4`` beside each
engine ``scan_in`` pin (commit 012f9d3).

Figures
-------

::

   scan_stitch: 64 lockup latches, 64 engine pin buffers, 64603 um of stitch in all, longest hop 311.3 um
   top_report: cts timing (ps) setup_slow -11.9, tns_slow -106.8, hold_slow 14.9, hold_tns_slow 0.0, setup_fast 4.9, tns_fast 0.0, hold_fast 2.6, hold_tns_fast 0.0
   top_report: cts clock slow mean 772.8 ps, spread 190.1 ps (651.6 to 841.7), port registers 2377
   top_report: global route timing (ps) setup_slow -34.5, tns_slow -365.6, hold_slow -2.0, hold_tns_slow -3.2, setup_fast 28.4, tns_fast 0.0, hold_fast -13.7, hold_tns_fast -259.3
   top_report: global route clock slow engine pins (ps) 0 507.7, 1 510.2, 2 505.9, 3 501.7, 4 507.4, 5 509.7, 6 505.7, 7 501.4, tree path 226.8 to 328.3
   eco_clock: clktap_129 537 registers at 913.3 ps
   eco_clock: clktap_139 182.6 ps early, 6 buffers in front
   eco_clock: 60 buffers added
   eco_route: routed setup -139.3 ps (slow), hold -59.6 ps (fast), -76.6 ps (slow), 20 pins over the slew limit
   eco_route: 0 clock buffers, 300 hold buffers, 17 slew buffers
   eco_route: after the edits (new nets unextracted) setup -139.3 ps (slow), hold -32.5 ps (fast), -55.9 ps (slow), 8 pins over the slew limit

Global route took 37 min and kept 3,261 overflows, at the router in the
spine's centre as in top_grt_2. Detailed route took 46 min and ended with
no violation, and so did the clock ECO's full detailed route along the
kept guides.

What the clock ECO did
----------------------

On the extracted wires the fourteen register taps read 730.7 to 913.3 ps.
The stage delays every tap to the latest one, and the latest,
``clktap_129`` (537 registers, a ``BUFx12`` at 260.1, 194.7 um behind a
chain of the tree's delay buffers), lay 80 to 180 ps behind the others, so
it added 60 delay buffers, three to six in front of each of the other
thirteen taps. The engines' clock pins are not among the taps it balances,
so the top's registers moved about 100 ps behind the engines' registers:
setup fell to -139.3 ps at SS on paths from the top into the engines, and
hold to -76.6 ps at SS on paths from the engines into the top. In
top_eco_clock_1, on top_route_7, the latest tap lay within about 50 ps of
the others and the stage improved hold.

The buffer ECO that follows takes at most 100 endpoints a round, so three
rounds placed 300 hold buffers and left hold at -32.5 ps at FF (new nets
unextracted).

What the next top needs
-----------------------

- The clock ECO should balance to the engines' register arrival (clock pin
  plus the tree path from the engine's Liberty) rather than to the latest
  tap, and a tap later than that target should lose delay buffers of the
  tree in front of it rather than have the others wait for it.
- The buffer ECO's round size limits it on the top, where hold misses
  number in the thousands of endpoints.

Final report and sign-off timing
--------------------------------

::

   eco: after ECO setup -139.1 ps (slow), hold -34.9 ps (fast), -55.8 ps (slow)
   top_report: final timing (ps) setup_slow -139.1, tns_slow -5891.4, hold_slow -55.8, hold_tns_slow -2988.3, setup_fast 95.2, tns_fast 0.0, hold_fast -27.2, hold_tns_fast -2580.9
   top_report: final clock slow mean 912.7 ps, spread 205.7 ps (803.6 to 1009.3), port registers 2178
   top_report: final clock slow engine pins (ps) 0 566.9, 1 578.5, 2 567.1, 3 558.3, 4 566.7, 5 578.1, 6 567.0, 7 558.3, tree path 226.8 to 328.3, middle -67.6 ps from the top's mean
   top_report: final clock slow hierarchy 785.0 to 1009.3 ps, skew 224.3 ps

``signoff run signoff/pfe_top.toml --only slack,clocks,electrical -j 6``
(runs/signoff_pfe_top_route_8.txt) ended in SIGNOFF PARTIAL with all
three open:

=============================  =================  =================  ==========
Figure                         top_route_7        top_route_8        Limit
=============================  =================  =================  ==========
Setup SS                       -89.8 ps           -139.1 ps          0
                                                  (lockup latch into
                                                  engine 3's
                                                  ``scan_in[1]``)
Hold SS / TT / FF              -16.2 / -34.8 /    -55.8 / -37.6 /    0
                               -49.8 ps           -27.2 ps
Port registers from the mean   107.5 ps           54.5 ps, 26 of     50 ps
(SS)                                              2,391 over
Register clock pins over       214, worst         72, worst          60 ps
60 ps at TT                    225.0 ps           157.6 ps
Data pins over 320 ps at SS    40, worst          14, worst          320 ps
                               441.8 ps           504.2 ps
=============================  =================  =================  ==========

The clock ECO brought the port registers near the mean and the clone cuts
halved the clock slew misses; setup and hold got worse for the reason
above. The worst data slew is now at the input of a slew-split buffer of
the buffer ECO (``u_router/eco_slew_1318327/A``): the split puts its buffer
at the centre of a net's far loads, so the long wire to it stays. The
other checks of the top's sign-off (DRC, LVS, IR, benches and the rest)
were not run on this build, nor were the flat timing, the hierarchy skew
and the assembled IR checks.

top_route_5
===========

The top built by ``make signoff`` from a clean checkout of commit 5013253,
with 6 threads (``TOP_CORES``), on the engine that the same run rebuilt.
It has the cloned clock gates of top_route_4, the repair on the global
route (``flow/pfe_top/global_route_report.tcl``) and routing blockages on
M2 and M3 in strips of 0.2 um beside each engine
(``flow/pfe_top/global_route_prepare.tcl``). Its sign-off run is in
``runs/signoff_pfe_top.txt``.

Repair on the global route
--------------------------

The flow's repair after the global route stays off, because its
incremental route did not end with the top's remaining overflow. The hook
after the global route now repairs slew, capacitance, setup and then hold
on the global route's parasitics, legalizes and routes the whole top again
(about five minutes). The first attempt repaired hold with 20 ps of margin
and was stopped after 45 minutes and 2,200 iterations, with the worst
endpoint (a scan input) still at -34.1 ps against the margin and TNS
-124 ps unchanged. Hold is now repaired with 10 ps of margin and at most
1,200 iterations:

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 225 hold buffers.
   Took 2006 seconds: source .../flow/pfe_top/global_route_report.tcl

Routing blockages
-----------------

In top_route_3 and top_route_4 the detailed router left one M2 spacing
marker beside the left side of ``u_engine_2``, at a VIA23 on the M3 track
27 nm from the block. With the strips the detailed route ends with no
violation:

::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 744542 um.

Results
-------

=================================  ===============  ===============  ===============
Figure (ps, SS unless noted)       top_route_3      top_route_4      top_route_5
=================================  ===============  ===============  ===============
Setup at the tree stage            -217.6           -33.8            -33.8
Setup at global route              -266.0           -75.6            -55.4 (repaired)
Hold at global route, SS / FF      -53.1 / -55.0    -30.6 / -33.4    -2.4 / -30.0
Global route overflow              3,146            2,826            2,735
Detailed route                     1 violation      1 violation      0 violations
Final setup                        -231.9           -88.2            -88.1
Final hold, SS / FF                -73.8 / -101.2   -96.0 / -84.5    -33.1 / -100.2
Cells after routing                39,156           32,988           34,890
Utilization of the top's rows      86.7%            86.5%            86.6%
=================================  ===============  ===============  ===============

The final figures are the flow's own report, with the engines by their
Liberty views. The global route stage took 37 minutes with the repair and
the detailed route 54 minutes.

Sign-off
--------

``signoff run signoff/pfe_top.toml --record -j 7`` on this top ended in
SIGNOFF FAIL with 23 checks passing, DRC (3,550 s) and LVS among them:

::

   OPEN  slack        22 of 30 items passed, 363 s
           fail setup/func/SS: -0.088149 ns (at least 0), u_router/select[7]$_SDFFE_PN0P_/QN to u_router/broadcast_fields[17]$_DFF_P_/D; 113 of 14076 endpoints miss
           fail hold/func/FF: -0.10024 ns (at least 0), g_port[1].u_spine/u_buffer/out_data[16]$_DFF_P_/QN to u_engine_1/st_data[16]; 1339 of 14076 endpoints miss
   OPEN  clocks       5 of 10 items passed, 1084 s
           fail slew/func/TT: 314.85 ps (at most 60), g_port[0].u_spine/u_buffer/skid_data[52]$_DFF_P_/CLK; 1325 of 6319 pins over
   OPEN  electrical   7 of 13 items passed, 361 s
           fail slew/func/SS: 55 pins over; worst g_port[5].u_spine/place7791/A 0.3956 ns (at most 0.32)
   FAIL  gatesim      23 of 24 items passed, 1161 s
           fail final/test=scan: fails from seed1, seed2, seed3, ones: BENCH FAIL engine 4 record a5c1051c96 does not match its stream
   PASS  ir           2 of 2 items passed, 1254 s
   SIGNOFF FAIL pfe_top (not signed off): 23 passed; failed: gatesim, routing; open: slack, clocks, electrical, levels

The routing check failed only on the pending row of the earlier marker,
which this route no longer has. The static drop is 0.98% (VDD) and 1.20%
(VSS) against 2.0%. The own checks on this top read a hierarchy spread of
312.4 ps at SS and 239.0 ps at FF (``make final-skew-top``) and flat setup
-136.3 ps at SS and hold -109.5 ps at FF (``make final-timing``).

The scan test of the gate-level simulation passed on top_route_3 and fails
here on engine 4 for every seed. After 400 cycles of noise and a reset the
bench reads back a table word of engine 4 that differs from the one it
loaded. With the cloned gates the scan order by clock leaf changed, and
the first 400 positions of the chains now hold registers of every port's
stream buffers. The likely cause is a beat of noise left in flight there
that reaches engine 4 after ``scan_en`` falls and before the reset takes
hold, which the specification's scan procedure forbids for a pattern and
the bench's noise does not avoid. That was reasoned from the log and the
chain order and has not been traced in a waveform.

What the routed top shows
-------------------------

The routed clock does not keep the balance that the tree stage and the
global route estimated. In the final report the engine clock pins arrive
at 749.7, 772.1, 663.2 and 650.4 ps (engines 0 to 3, the south row the
same), where the global route gave 625 to 637 ps. The west feed's spine
leg from ``clkspine_137`` (515.5, 139.6 um) to ``clkspine_138``
(451.7, 139.3 um), 64 um apart next to the hub, is routed 336.8 um long,
232 um of it on M7, and ``clkspine_138`` comes 125 ps after its driver.
The north strip's registers arrive at 898.4 ps on average against
950.2 ps for the spine's, where the global route had them within 8 ps.
The worst hold paths of the final report run from the north strip into
the spine, along scan hops, and from the top into ``u_engine_1``, and
``scan_out[5]`` behind engine 1 misses setup in functional mode, which
matches these shifts.

The worst setup paths are the broadcast router's select paths into
``u_router/broadcast_fields`` (-88.1 ps) and the clones' enables from
``st_valid`` (-70.4 ps). A clone is clocked by the ICG delay (about 50 ps)
ahead of its registers, and an enable that comes from a port with 500 ps
of its budget used leaves no more room at SS with 5% OCV on a clock
latency of about 940 ps.

The clones also break the clock slew limit. Sign-off reads 1,325 of 6,319
register clock pins over 60 ps at TT (worst 314.85 ps at
``g_port[0].u_spine/u_buffer/skid_data[52]$_DFF_P_/CLK``). An own STA
session on the same netlist and TT parasitics counts the pins by their
driver: 1,316 of the 6,040 pins behind a clone are over, against 9 of the
287 behind buffers. An ``ICGx4_ASAP7_75t_L`` does not drive 24 registers
and their wire within 60 ps, so a clone must take about half as many.

Next step
---------

The clock nets are routed by the signal router with no layer range and no
priority, so a clock leg can take a detour wherever the global route is
congested, as the spine leg above did next to the hub, and the long lines
run mostly on M4 (67 to 83% of their length in top_route_3). Routing the
clock nets first, on a layer range of their own (M5 to M7, where the tree
stage's estimate already puts them), should keep the routed tree close to
its estimate. That was not tried in this run.

Trials started after this run
-----------------------------

Two trials on the same placed top run in scratch folders (branch
``exp-top6``, commit 9038325). Neither reached a routed top.

- Clock nets on M5 to M7 in the global route (``set_routing_layers -clock
  M5-M7``), on the tree of this run. Before the repair on the global route
  it read setup -90.3 ps and hold -27.3 / -30.2 ps (SS / FF), with the
  engine clock pins between 588.6 and 610.7 ps, against 619.1 to 627.1 ps
  and hold -48.3 / -48.3 ps in this run. After the repair and the second
  global route it read setup -55.7 ps and hold -11.0 / -11.7 ps, with the
  engine pins between 586.3 and 593.3 ps (this run: -55.4 ps and
  -2.4 / -30.0 ps). It was stopped early in its detailed route, so whether
  the routed clock keeps that balance is not known.
- Clones of at most 12 registers. The 57 gates became 513, and the tree
  stage read setup -52.9 ps (the clones' enables, against -33.8 ps with
  24) and hold +9.7 / +2.6 ps. An own STA session at TT with placement
  parasitics counts 147 of the 6,040 register clock pins behind clones
  over 60 ps, against 1,143 for this run's tree, so the tree stage's
  estimate had already shown the slew misses that sign-off read.


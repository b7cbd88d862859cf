top_route_4
===========

The top's tree stage rebuilt with cloned clock gates, from the placed top
of top_route_3, and routed. Made by ``make top-cts top-route`` with 6
threads in ``build/pfe_top4`` at commit 1ef66f4 (the gate clones). The
routing blockage of top_route_5 then changed the route stage's inputs, so
the final stage (fill, extraction and the final report, no GDS) was run
on this route by the flow's ``do-final`` target directly.

Cause
-----

In top_route_3 each of the 57 clock gates sat at the centre of its
registers and fed them through a buffer and a clustered fan-out of its
own. A gate in the north strip feeds about 144 registers spread over an
engine's width, so the gate was clocked about 430 ps before its registers.
Its enable comes from an ``st_valid`` port, which arrives 500 ps after the
mean register clock, and sign-off read:

::

   Startpoint: st_valid[7] (input port clocked by clk)
   Endpoint: g_port[7].u_north/u_buffer/u_head_gate/u_cell
             (rising clock gating-check end-point clocked by clk)
      1.7264 ^ g_port[7].u_north/u_buffer/u_head_gate/u_cell/CLK (ICGx1_ASAP7_75t_R)
     -0.2346   slack (VIOLATED)

Fix
---

The pre-tree hook (``flow/pfe_top/cts_pre.tcl``) now clones each gate once
for every cluster of at most 24 of its registers. Each clone is an
``ICGx4_ASAP7_75t_L`` at its cluster's centre that drives the cluster
directly, shares the gate's enable and test enable, and joins the tree as a
sink, like a register. The leaf balancing puts its delay chains in front of
a clone instead of behind it. The 57 gates became 262.

Results
-------

=================================  ===============  ===============
Figure (ps, SS unless noted)       top_route_3      top_route_4
=================================  ===============  ===============
Setup at the tree stage            -217.6           -33.8
Hold at the tree stage, SS / FF    +5.8 / -2.6      +5.6 / +4.4
Cells after the tree's repair      39,156           32,988
Mean register arrival              1,036.7          892.8
Setup at global route              -266.0           -75.6
Hold at global route, SS / FF      -53.1 / -55.0    -30.6 / -33.4
Global route overflow              3,146            2,826
Detailed route                     1 violation      1 violation
                                   (55 min)         (58 min)
Final setup                        -231.9           -88.2
Final hold, SS / FF                -73.8 / -101.2   -96.0 / -84.5
=================================  ===============  ===============

The spread in the flow's report stays at 262 ps because it counts the
lockup latches, which are left out of the balancing and arrive from
656 ps. Without them the top's 6,255 register clock pins arrive between
890 and 980 ps at the tree stage (an own STA session at SS with placement
parasitics). The worst paths at global route are the clones' enables from
``st_valid`` (-75.6 ps) and the broadcast router's select paths.

The routed clock no longer matches the global route's estimate. At the
final report the north strip's registers arrive at 896.3 ps on average and
the spine's at 954.6 ps, where the global route gave 929.7 and 936.9 ps, so
the short paths from the north strip into the spine lose about 50 ps of
hold, and the worst is a scan hop into ``g_column[1].u_node`` at -96.0 ps.
The clones' enables stay the worst setup paths at -88.2 ps.

The detailed route left one marker, as top_route_3 did, beside the left
side of ``u_engine_2``:

::

   violation type: Metal Spacing
           srcs: net:g_port\[6\].u_spine/in_beat\[127\] inst:u_engine_2
           bbox = (520.9790, 149.4900) - (520.9920, 149.5080) on Layer M2

The net's M2 segment ends in a VIA23 at x = 520.965 um, on the M3 track
27 nm from the block's edge, and the via's M2 cover ends 13 nm from the
block's obstruction. top_route_5 blocks M2 and M3 in strips of 0.2 um
beside every engine.

A scratch run of the route stage on this tree with the repair on the
global route of top_route_5 (2 threads, margins 10 ps setup and 5 ps hold)
took 31 minutes and read setup -39.1 ps, hold +6.2 / -9.9 ps and 2,659
overflows after the second global route. The remaining setup misses are
the clones' enables, where the repair stopped at -53.2 ps before the
second route.

top_route_18
============

top_route_17 taken again by ``make top-final
ENGINE_LEF=build/pfe_engine/views/pfe_engine.lef
ENGINE_LIB=build/pfe_engine/views/pfe_engine_slow.lib`` in the kept build
folder with the flow of commit 5b12239 (twelve threads), from 16:29. Only
the hold patch stage's script had changed, so ``make`` redid the hold
patch stage and the final stage, and kept every earlier stage of
top_route_17 (synthesis to the flavour swaps) on engine_route_14's views.

Cause
-----

Sign-off's timing checks alone (``signoff run signoff/pfe_top.toml --only
timing``, a run that is no sign-off) on top_route_17 read what its flow
report read: every item passes but hold at FF in func and shift, -1.0 ps
from ``st_data[58]`` into north port 0's ``out_data[58]`` register, one
of 14,479 endpoints. That path runs from the port through six buffers
(five of them hold buffers, all RVT), one LVT OA21 and two more RVT
buffers, and has 23.3 ps of setup at SS. The hold patch stage asked for
its setup margin (10 ps) and 35 ps for each hold buffer, so it placed
none on this path or on 17 like it (north port 0's ``out_data``, 0.2 to
6.0 ps under the stage's 5 ps target).

Change
------

The hold patch stage now swaps such a path's cells one flavour slower
(SLVT to LVT, LVT to RVT), the cell with the most setup slack first, each
swap read again on the unchanged wires and undone unless every path
through the cell keeps the setup margin at every corner and the endpoint
gains hold. A swap keeps the footprint and pins, so nothing is routed for
it. The stage's lines::

   eco_patch: routed setup / hold (ps) slow 0.0 / 13.3, typical 0.0 / 13.8, fast 0.0 / -1.0; 0 pins over the slew limit
   eco_patch: 26 endpoints under target, 18 without setup room for a buffer
   eco_patch: g_port[0].u_north/u_buffer/_0807_ to OA21x2_ASAP7_75t_R, setup through it 22.9 ps, hold at g_port[0].u_north/u_buffer/out_data[58]$_DFF_P_/D -1.0 to 2.1 ps
   eco_patch: 14 flavour swaps
   eco_patch: after the swaps setup / hold (ps) slow 0.0 / 13.3, typical 0.0 / 13.8, fast 0.0 / 2.1; 0 pins over the slew limit
   eco_patch: 8 hold buffers
   eco_patch: 16 nets to route again

Four of the 18 endpoints (``out_data[56]``, ``[54]``, ``[44]``, ``[60]``,
at +2.9 to +4.5 ps) had no cell left with a slower flavour and stay under
the stage's target, though above zero. The eight hold buffers are those
of top_route_17 (stream inputs of engines 1 and 5, one spine input); the
route of their 16 nets ended with no violation. The hold patch stage took
16:29 to 16:49, the final stage to 16:56. Its report::

   top_report: final timing (ps) setup_slow 0.0, tns_slow 0.0, hold_slow 13.3, hold_tns_slow 0.0, setup_fast 0.0, tns_fast 0.0, hold_fast 2.7, hold_tns_fast 0.0
   top_report: final clock slow hierarchy 732.7 to 982.9 ps, skew 250.2 ps
   top_report: final 40025 cells, cell area 5536 um2, utilization 86.8%

The flow report's setup figure is the worst slack capped at zero.

Sign-off and own checks (make_signoff_5)
----------------------------------------

``make signoff SIGNOFF_JOBS=14`` in the same build folder, from the
checkout at commit 5b12239 (17:07 to 18:25; make_signoff_5.rst). Its
top sign-off run (``signoff run signoff/pfe_top.toml --record -j 14``,
1,843 s) ends in **SIGNOFF PASS** with 29 checks passing, DRC and LVS
among them: setup met in func and shift at every corner, hold +2.1 ps at
FF (the recorded ``hold_slack_ns`` 0.002134), no pin over the slew limit,
clock slew 36.2 ps at TT, port skew 42.4 ps at FF at north port 0's
``out_data[50]`` (limit 50), static drop 1.10% VDD / 1.13% VSS (limit
1.8%), power 716.2 mW.

Every own check passes but the hierarchy's clock skew check::

   clock_skew: func FF: mean of 6255 level registers 564.4 ps; 2391 port registers, worst +41.2 ps (g_port[0].u_north/u_buffer/out_data[50]$_DFF_P_/CLK), limit 40 ps
   clock_skew: func SS: mean of 6255 level registers 935.5 ps; 2391 port registers, worst -37.4 ps (g_port[6].u_north/u_buffer/skid_data[130]$_DFF_P_/CLK), limit 40 ps
   CLOCK SKEW FAIL: 2 misses in pfe_top at SS, TT, FF in func, shift, first: func FF: port register g_port[0].u_north/u_buffer/out_data[50]$_DFF_P_/CLK +41.2 ps from the mean, over 40 ps

The six registers behind north port 0's head-gate clone ``u_cell_clone2``
sit +41.2 ps from the mean at FF and -4.8 ps at SS: their branch runs
through the long ``clkline_423`` to ``clkline_430`` line, whose wire delay
does not shrink at FF, and the clock ECO stage balanced it at SS alone.
The same clock stood in top_route_17, whose own checks were not run. The
hierarchy's spread is 88.3 / 73.1 / 74.9 ps at SS / TT / FF (limit 100).
Flat timing reads setup met and hold +13.3 / +13.8 / +2.1 ps at SS / TT /
FF; the hand-off check passes; the assembled drop is 1.379% VDD / 1.407%
VSS at 1.25 times the virus load (limit 3%); SLVT is 0.2% of the top's
40,025 cells and 5.8% of the whole design's 239,905.

top_route_19
============

top_route_18 taken again by ``make top-final
ENGINE_LEF=build/pfe_engine/views/pfe_engine.lef
ENGINE_LIB=build/pfe_engine/views/pfe_engine_slow.lib`` in the kept build
folder with the flow of commit 8091ffa (twelve threads), from 18:21 to
18:44 (the hold patch stage to 18:38). Only the hold patch stage's script and its inputs' list had
changed, so ``make`` redid the hold patch stage and the final stage and
kept every earlier stage of top_route_17 on engine_route_14's views.

Cause
-----

make_signoff_5's own clock skew check read six port registers of north
port 0 (``out_data[34]``, ``[48]``, ``[50]``, ``[53]``, ``[58]``, ``[62]``),
all behind the head-gate clone ``u_cell_clone2``, +41.2 ps from the mean
of the top's registers at FF and -4.8 ps at SS; sign-off's port skew item
read them at 42.4 ps (mean 563.3 ps, the flow's reading too). Their
branch runs from ``clkhub_3`` through the eight-buffer line
``clkline_423`` to ``clkline_430``, whose first long net alone takes
112.7 ps at FF and 130.0 ps at SS: wire delay, which the fast corner does
not shorten, so the branch that the clock ECO stage balanced at SS (nine
delay buffers in front of the gate) comes late at FF. A delay buffer's
flavour swap moved the gate's registers 1.1 ps at FF for about 3.4 ps of
setup at SS (a dry run), and the registers' data inputs had 5.1 ps of
setup.

Change
------

The hold patch stage now first measures every port register's clock
arrival against the mean of the top's registers at each corner (the
mid-point of early and late arrival, as the own check reads it), takes
delay buffers out in front of a gate whose registers lie further than
40 ps from it, and then swaps cells one flavour faster on the inputs of
that gate and of its registers that lack setup, each swap read again and
undone unless the input gains setup and the paths through the cell keep
the hold target. The shortened clock net is routed again with the hold
buffers' nets. Its lines::

   eco_patch: clkdelay_6279 taken out in front of g_port[0].u_north/u_buffer/u_head_gate/u_cell_clone2, offset -28.3 ps (the shortened net unextracted)
   eco_patch: setup at g_port[0].u_north/u_buffer/u_head_gate/u_cell_clone2/ENA -6.3 to 7.5 ps
   eco_patch: 6 registers behind g_port[0].u_north/u_buffer/u_head_gate/u_cell_clone2, offset +42.4 to -28.3 ps
   eco_patch: 1 clock delay buffers taken out, 14 cells one flavour faster
   eco_patch: after the clock edits (shortened nets unextracted) setup / hold (ps) slow 0.0 / -6.3, typical 0.0 / 10.8, fast 0.0 / 2.6; 0 pins over the slew limit
   eco_patch: 23 endpoints under target, 14 without setup room for a buffer
   eco_patch: 10 flavour swaps
   eco_patch: 9 hold buffers
   eco_patch: 19 nets to route again

The offset figure is the worst at any corner (here SS; the gate's
registers moved about 15 ps earlier at FF and 23 ps at SS). Eleven of the
fourteen faster cells are hold buffers (RVT to LVT) on the data paths
from ``st_data`` into the six registers, where the earlier clock gave
hold room; three are on the gate's enable path. The ninth hold buffer
serves ``out_data[63]``'s scan input, which the earlier launch left at
-6.3 ps at SS. Four endpoints (``out_data[56]``, ``[54]``, ``[44]``,
``[60]``, +2.9 to +4.5 ps at FF) stay under the stage's 5 ps target with
no cell left to swap. The route of the 19 nets ended with no violation.
The final stage's report::

   top_report: final timing (ps) setup_slow 0.0, tns_slow 0.0, hold_slow 13.3, hold_tns_slow 0.0, setup_fast 0.0, tns_fast 0.0, hold_fast 3.4, hold_tns_fast 0.0
   top_report: final 40025 cells, cell area 5536 um2, utilization 86.8%

Sign-off and own checks (make_signoff_6)
----------------------------------------

``make signoff SIGNOFF_JOBS=14`` in the same build folder, from the
checkout at commit 8091ffa (18:45 to 20:10; make_signoff_6.rst). Its top
sign-off run (``signoff run signoff/pfe_top.toml --record -j 14``,
2,406 s) ends in **SIGNOFF PASS** with 29 checks passing, DRC and LVS
among them: setup met in func and shift at every corner (0.0 ps at SS at a
scan lockup latch that borrows time), hold +13.3 / +11.2 / +3.5 ps at SS /
TT / FF (the worst, at FF, into north port 0's ``out_data[56]``, whose
path had no cell left to swap), no pin over the slew limit, clock slew
36.2 ps at TT, port skew 39.2 ps at FF (``g_port[0].u_spine``'s
``skid_data[32]``; limit 50), static drop 1.10% VDD / 1.13% VSS (limit
1.8%), power 716.2 mW, 40,025 cells.

Every own check passes, the hierarchy's clock skew among them::

   clock_skew: func FF: mean of 6255 level registers 564.4 ps; 2391 port registers, worst +38.0 ps (g_port[0].u_spine/u_buffer/skid_data[32]$_DFF_P_/CLK), limit 40 ps
   clock_skew: func SS: mean of 6255 level registers 935.4 ps; 2391 port registers, worst -37.4 ps (g_port[6].u_north/u_buffer/skid_data[130]$_DFF_P_/CLK), limit 40 ps
   CLOCK SKEW PASS: pfe_top at SS, TT, FF in func, shift within 100 ps of spread and 40 ps at the ports

The hierarchy's spread is 88.3 / 73.1 / 74.9 ps at SS / TT / FF. Flat
timing reads setup met and hold +13.3 / +11.2 / +3.5 ps at SS / TT / FF;
the hand-off check passes; the assembled drop is 1.379% VDD / 1.407% VSS
at 1.25 times the virus load (limit 3%); SLVT is 0.2% of the top's cells
and 5.8% of the whole design's 239,905; each top scan chain shifts end to
end (4,736 to 4,747 flops).

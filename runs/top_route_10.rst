top_route_10
============

The top built in an empty build folder on a new machine with 11 threads
(``make top-final top-routed-picture TOP_CORES=11``, from 02:14), on the
views of engine_route_6, the first signed-off engine, with the flow of
commit 7700609: the lockup latches beside the engine pins, clock leaves
cut by spread, the clock ECO aimed at the engines' registers, and the
buffer ECO that sizes for setup, repairs hold at both corners and routes
every net again along the kept guides. It is the first top to run that
whole flow (top_route_9 stopped in its buffer ECO).

Tree and global route
---------------------

::

   cts_post: engine registers +4.5 ps from the top's mean 823.8 ps (pins at 560.3 ps, middle of the engine tree 268.0 ps)
   top_report: cts timing (ps) setup_slow -16.9, tns_slow -250.3, hold_slow 9.5, hold_tns_slow 0.0, setup_fast 41.0, tns_fast 0.0, hold_fast 4.4, hold_tns_fast 0.0
   top_report: cts clock slow mean 825.6 ps, spread 193.1 ps (658.2 to 851.2), port registers 2359, worst +25.7 ps
   top_report: cts clock slow hierarchy 658.2 to 873.4 ps, skew 215.2 ps
   top_report: global route timing (ps) setup_slow -51.3, tns_slow -536.1, hold_slow 0.7, hold_tns_slow 0.0, setup_fast 0.0, tns_fast 0.0, hold_fast -6.3, hold_tns_fast -26.1
   top_report: global route clock slow mean 848.6 ps, spread 215.0 ps (680.2 to 895.2), port registers 2320, worst -44.0 ps at g_port[0].u_north/u_buffer/skid_data[51]$_DFF_P_
   top_report: global route clock slow hierarchy 680.2 to 897.8 ps, skew 217.6 ps

The tree took 3 minutes and global route about 25. Global route kept
3,720 overflows (2,823 on M6), at the router in the spine's centre as in
every top since top_grt_2.

Why the port paths into the north clock gates miss
---------------------------------------------------

A short script (not part of the flow) timed the global-route database
on placement estimates at SS. Its worst path is the one that the stage
report names, ``st_valid[0]`` into the enable of a clone of
``g_port[0].u_north/u_buffer/u_head_gate`` (-10.3 ps on those estimates,
-51.3 ps on the global route)::

   clock network delay (propagated)   869.8   (launch: the input delay counts from the registers' mean arrival, late)
   input external delay               500.0
   st_valid[0] -> input buffer -> AND2 -> AO21 -> OA21 -> two BUFx12f wire buffers -> ENA   279.9
   capture: clock network delay       728.7   (the clone's clock pin, early)
   clock uncertainty                  -30.0
   library setup time (ICGx4 ENA)     -59.3

The clone's own clock pin arrives 823.3 ps late at SS, 27 ps before its
six registers (850.5 ps). What the path loses is mostly the derate on the
latency itself: the input delay counts from the late mean arrival (1.05
times) and the gate captures on its early arrival (0.95 times), and with
about 830 ps of latency that is about 80 ps. The latency comes from the
tree's balancing: the fourteen register taps started at 278.5 to 625.8 ps
and were padded to the latest (636.8 to 660.5 ps after three rounds,
122 delay buffers), the clock-gate clones then to the latest gate (558.0
to 760.5 ps, 2,852 delay buffers) and the leaves to the latest leaf
(727.6 to 833.4 ps, 2,164 delay buffers); the engine feed then took 5
delay buffers to bring the engines' registers to that mean. A shorter
top tree (the specification's latency aim) would shrink the derate on
every port path; the flow has not been changed for it.

Detailed route and clock ECO
----------------------------

Detailed route took 38 minutes and ended with no violation. On the
extracted wires the clock ECO read::

   eco_clock: u_engine_0 clock pin 676.7 ps (slow), 440.3 ps (fast), registers at 965.7 ps
   eco_clock: u_engine_1 clock pin 689.7 ps (slow), 450.6 ps (fast), registers at 980.6 ps
   eco_clock: u_engine_3 clock pin 621.9 ps (slow), 397.3 ps (fast), registers at 902.9 ps
   eco_clock: target 940.3 ps, the mean of the engines' registers (tree path 226.7 to 309.3 ps slow)
   eco_clock: clktap_351 153.9 ps early, 6 buffers in front
   eco_clock: clktap_435 19.5 ps late, 1 of 1 delay buffers taken out in front
   eco_clock: 38 buffers added, 1 taken out

The engines' clock pins arrive at 621.9 to 689.7 ps at SS on the
extracted wires, against 570.3 to 588.6 ps at global route: the engine
feed came out 50 to 100 ps slower than its estimate, and unevenly
(engines 1 and 5 latest, 3 and 7 earliest), so the engines' registers
spread over 78 ps between engines before the top's own spread, and the
clock ECO aims the top's taps at 940.3 ps, about 90 ps more latency than
the tree built. The clock legs were not compared with their estimates
net by net in this run.

Why the engine feed came out slow and uneven
--------------------------------------------

A short script (not part of the flow) followed each engine's clock pin
back to the ``clk`` port on the routed database with the clock ECO's
extraction, and another measured the routed length of the feed's nets.
Both feeds run the same stages (trunk to the hub at the die centre, 140
ps; the five delay buffers that the tree put in front of the engine feed,
140 ps; then ``BUFx12`` repeaters every 64 um along the spine), but the
first west net, ``clkspine_net_450`` from the hub, routes 218.1 um for a
64.6 um span (140.6 um of it on M7, 74 vias) and takes 45.6 ps of wire
against 12 to 14 ps for its peers (73 to 75 um routed, on M6). It runs
out of the hub beside the router, where global route keeps its overflow,
and the clock nets carry no non-default rule or layer range of their own,
so the router takes a detour. The west engines (0, 1, 4, 5) come out 46
to 68 ps behind the east ones. Each 64 um stage costs 52 to 56 ps at SS,
so the engine pins stand at about 620 to 690 ps, and the tree pads the
top's registers to match.

The buffer ECO
--------------

On the clock ECO's extracted wires (the new nets unextracted after the
edits)::

   eco_route: routed setup -107.1 ps (slow), hold -26.2 ps (fast), -27.5 ps (slow), 28 pins over the slew limit
   eco_route: setup repair resized or moved 41 cells and added 0
   eco_route: after setup repair (new nets unextracted) setup -30.7 ps (slow), hold -26.2 ps (fast), -27.5 ps (slow), 26 pins over the slew limit
   eco_route: hold round 2, 4 buffers, 3 pins skipped setup -30.7 ps (slow), hold -2.8 ps (fast), 5.1 ps (slow), 26 pins over the slew limit
   eco_route: 0 clock buffers, 286 hold buffers, 13 slew buffers
   eco_route: after the edits (new nets unextracted) setup -30.7 ps (slow), hold -2.8 ps (fast), 5.1 ps (slow), 16 pins over the slew limit
   eco_route: wires of 38026 nets removed, guides kept

The clock ECO's full detailed route took 44 minutes and ended with no
violation, and so did the buffer ECO's route of every net along the kept
guides (about 45 minutes). On the new extraction the flavour swaps read::

   eco: routed setup -29.9 ps (slow), hold -27.5 ps (fast), 0.6 ps (slow)
   eco: hold round 0, 130 cells slower setup -29.9 ps (slow), hold -22.2 ps (fast), 0.6 ps (slow)
   eco: setup round 0, 0 cells to SLVT setup -29.9 ps (slow), hold -22.3 ps (fast), 0.6 ps (slow)
   eco: after ECO setup -29.9 ps (slow), hold -22.3 ps (fast), 0.6 ps (slow)

The buffer ECO had left hold at -2.8 ps at FF with its new nets
unextracted and three pins skipped; on the routed wires it reads -27.5
ps, and the swaps bring it only to -22.3 ps. No cell on the setup paths
had an SLVT twin to take.

Final report
------------

::

   top_report: final timing (ps) setup_slow -29.6, tns_slow -156.2, hold_slow 0.4, hold_tns_slow 0.0, setup_fast 0.0, tns_fast 0.0, hold_fast -22.3, hold_tns_fast -4660.2
   top_report: final clock slow mean 936.9 ps, spread 216.1 ps (762.1 to 978.2), port registers 2298, worst -42.3 ps at g_port[4].u_spine/u_buffer/out_data[52]$_DFF_P_
   top_report: final clock slow engine pins (ps) 0 702.7, 1 714.8, 2 626.9, 3 619.2, 4 702.6, 5 714.6, 6 626.8, 7 619.2, tree path 226.7 to 309.3, middle -3.0 ps from the top's mean
   top_report: final clock slow hierarchy 762.1 to 1024.1 ps, skew 262.0 ps
   top_report: final clock fast hierarchy 454.2 to 658.1 ps, skew 203.9 ps
   top_report: final 37094 cells, cell area 5276 um2, utilization 86.7%

The routed picture ``top_routed.png`` is now top_route_11's, the same
build after its buffer ECO was run again. Against top_route_8 (sign-off:
setup -139.1 ps at SS, hold -27.2 ps at FF and -55.8 ps at SS), setup is
much better and hold somewhat better, though sign-off has not yet judged
this one; the hierarchy spread is worse (262.0
ps at SS), since the west engines' clock pins stand about 90 ps after the
east ones' (the hub net's detour above, grown on the final extraction).

Sign-off
--------

Two sign-off runs from the checkout at commit 0cc5f0c (with the pending
list of that time), started at 05:22 beside each other: every check but
the function checks that CI runs on the same RTL (bench, coverage,
mutants) and DRC (``signoff run signoff/pfe_top.toml --only
lock,design,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals,gatesim
-j 9 --out build/signoff/pfe_top``), and DRC alone (``--only lock,drc -j 5
--out build/signoff/pfe_top_drc``). Neither used ``--record``. The first
ended in 977 seconds::

   PASS  clocks       port registers within 45.0 ps of the mean (FF; 50 ps), clock slew 45.6 ps at TT (60 ps), no pin over
   PASS  ir           0.97% VDD, 1.27% VSS (1.8%)
   PASS  levels       build/signoff/pfe_engine/report.json says PASS
   PASS  lvs, routing, equiv, rtl, gatesim, power, grid, sdc, constrained, exceptions and the rest
   OPEN  slack        setup -28.2 ps at SS (8 endpoints, the head-gate clones of north ports 0 and 4), hold -22.3 ps at FF (507 endpoints, spine registers into the west engines' st_data), -0.6 ps at TT (2)
   OPEN  electrical   20 pins over 320 ps at SS, 2 at TT and FF (worst 591.3 ps at scan_lockup_chain3_before_u_engine_5/D)
   SIGNOFF FAIL pfe_top (not signed off): 20 passed; failed: clocks, levels, goals; open: slack, electrical

The DRC run ended in 5,444 seconds with ``PASS  drc  3 of 3 items
passed`` (the deck ran on 583 of the die's 2,912 windows, as the tool
draws them; 467,383 markers lie in 16 rules that stock blocks break too
and are not judged).

Clocks and levels failed only on their pending rows, which no longer had
a miss under them (the rows are now removed). Goals failed because the
bench, which gives ``bench_payload_gbps``, was not in the run. The top's
clock figures pass for the first time: top_route_8 read 54.5 ps of port
skew and 72 pins over the clock slew limit. The check lines are in
``runs/signoff_pfe_top_route_10.txt``.

Why the hold misses came back
-----------------------------

The buffer ECO repaired hold to -2.8 ps at FF on the extraction of the
clock ECO's database, then removed the wires of every net, clock nets
included, and routed them again. The same script as above read the
engines' clock pins at SS on both databases:

===========  ==========================  =====================
Engine       buffer ECO's input          final (sign-off SPEF)
===========  ==========================  =====================
0, 4         675.9 ps                    709.0 ps
1, 5         688.7 ps                    721.3 ps
2, 6         633.8 ps                    633.1 ps
3, 7         625.3 ps                    625.4 ps
===========  ==========================  =====================

The west engines' pins moved 33 ps later, the east ones not at all, so
the hold of the spine registers into the west engines, repaired against
the earlier arrivals, was lost. Commit d9d80ab keeps the wires of the
clock nets that the buffer ECO does not change.

The electrical miss
-------------------

The worst pin, the D input of the lockup latch beside engine 5's
``scan_in[3]``, is the end of a 167 um net from a ``BUFx16f`` wire buffer
at x = 540 um; the buffer ECO's slew split did not take that net.

Own checks
----------

On the netlists and parasitics of the two sign-off runs (engine_route_6
and this one), ``make final-channels final-vt-top final-vt-design
final-skew-top final-timing final-reset-top final-scan-top
final-ir-assembled``::

   TOP CHANNELS PASS: 13 channels, the widest 12.000 um, limit 12 um
   VT SHARE PASS: SLVT is 0.0% of 37094 cells in 6_final.odb, at most 28%
   VT SHARE PASS: SLVT is 7.6% of 236526 cells in 6_final.odb with 8 times 6_final.odb, at most 28%
   CLOCK SKEW FAIL: 12 misses in pfe_top at SS, TT, FF in func, shift, first: func FF: register spread 112.1 ps over 100 ps
   FLAT TIMING FAIL: 7 misses in pfe_top with 8 block parasitics at SS, TT, FF in func, shift, first: func FF: hold WNS -33.2 ps, TNS -5645.5 ps, 381 failing endpoints
   RESET XCHECK PASS: pfe_top has known control outputs in all 32 cycles after a 16-cycle reset in the netlist final.v
   SCAN SHIFT PASS: 8 chains of 4719, 4723, 4720, 4729, 4721, 4729, 4727, 4723 flops in pfe_top
   IR ASSEMBLED PASS: VDD 1.215% (8.50 mV), worst engine u_engine_5 at 1.129%, top alone at 1.215%; VSS 1.593% (11.15 mV), worst engine u_engine_1 at 1.153%, top alone at 1.593%; at 1.25 times the virus power, against 3% (21.0 mV)

The hierarchy spread is 147.8 / 122.8 / 112.1 ps at SS / TT / FF, from
engine 7's earliest register to engine 1's latest (each engine within
51.9 ps at SS); the port registers stand up to 43.8 ps (SS) and 44.0 ps
(FF) from the top's mean against the own check's 40 ps. Flat timing reads
setup -33.2 ps at SS (19 endpoints, the same north clock-gate enables)
and hold -33.2 ps at FF (381 endpoints, engine 1's registers into the
lockup latches beside engine 2's ``scan_in``, and the spine into the west
engines), -9.5 ps at TT and -8.0 ps at SS. make_signoff_2 read 189.0 ps,
-167.2 ps and -49.8 ps for the same three figures.

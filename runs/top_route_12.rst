top_route_12
============

top_route_11's routed database (its flavour swaps' output) taken through
the two final ECO stages of commits f9eb64b and 5b0b12f
(``flow/pfe_top/eco_final.tcl``), then the final report and GDS: ``make
top-final top-routed-picture TOP_CORES=11``, with the clock stage from
10:48 to 11:23, the fix stage to 12:08 and the final stage to 12:17. The
flow's timing used engine_route_6's views (restored to the views folder
before the run, see engine_route_7.rst); the merged GDS is engine_route_7's,
and the sign-off runs below time the top on engine_route_7's views, the
engine that the GDS holds (same abstract, boundary arcs within a few ps).

The final ECO, clock stage
--------------------------

On top_route_11's extracted wires at SS, TT and FF::

   eco_final: routed setup / hold (ps) slow -26.4 / -0.6, typical 0.0 / -2.6, fast 0.0 / -6.5; 19 pins over the slew limit
   eco_final: registers at SS: engines 914.0 to 987.2 ps after the engine step, top 892.2 to 978.0 ps (mean 934.9 ps); window 907.2 to 987.2 ps
   eco_final: u_engine_2 clock pin 627.7 ps at SS, 60.5 ps before the latest, 2 buffers in front
   eco_final: u_engine_3 clock pin 620.7 ps at SS, 67.6 ps before the latest, 3 buffers in front
   eco_final: g_port\[0\].u_north/u_buffer/u_head_gate/u_cell (12 registers 901.6 to 902.2 ps, enable setup -25.3 ps) needs 37.2 ps: 2 buffers in front
   eco_final: 54 clock buffers added in front of 4 engines and 39 register groups, 3 taken out

The east engines (2, 3, 6, 7) got two or three ``BUFx4`` stages in front
of their clock pins, the five north head-gate clones whose enables missed
setup two each, 34 other early groups one each, and three late north
groups of port 6 lost a tree delay buffer. The first run routed only the
105 changed nets and ended with 32 violations (shorts and end-of-line
spacing in the north strip and beside new clock buffers); clearing the 24
nets named in them and routing again left the same 32, so the stage now
routes every net but the unchanged clock nets along the kept guides, as
the buffer ECO does (about 25 minutes, no violation).

The final ECO, fix stage
------------------------

On the clock stage's extracted wires::

   eco_final: routed setup / hold (ps) slow -6.9 / -2.8, typical 0.0 / -5.3, fast 0.0 / -33.7; 19 pins over the slew limit
   eco_final: setup repair changed 4 cells
   eco_final: 34 slew buffers
   eco_final: hold round 0, 1263 buffers, 8 pins skipped setup / hold (ps) slow 0.0 / 15.7, typical 0.0 / 5.7, fast 0.0 / -23.0; 0 pins over the slew limit
   eco_final: 1407 hold buffers
   eco_final: after the edits (new nets unextracted) setup / hold (ps) slow 0.0 / 15.7, typical 0.0 / 10.0, fast 0.0 / -23.0; 0 pins over the slew limit
   eco_final: wires of 30998 nets removed, guides kept; wires of 6374 clock nets kept

Its first run (hold target 6 ps, pins with 20 ps of setup buffered,
changed nets routed alone) was stopped: its hold buffers turned setup to
-8.9 ps on north ``out_data`` pins, and the route of the 1,554 changed
nets still had 4,685 violations after three passes. The kept run aims
hold at 12 ps (15 ps more at engine inputs), leaves pins under 40 ps of
setup, and routes every net but the unchanged clock nets (no violation).
39 pins kept their hold misses (-23.0 ps at FF) for want of setup slack.

Final report::

   top_report: final timing (ps) setup_slow -7.4, tns_slow -26.9, hold_slow 16.3, hold_tns_slow 0.0, setup_fast 0.0, tns_fast 0.0, hold_fast -19.0, hold_tns_fast -303.2
   top_report: final clock slow engine pins (ps) 0 669.2, 1 682.0, 2 685.1, 3 702.0, 4 669.0, 5 681.8, 6 683.4, 7 701.9, tree path 226.7 to 309.3, middle +15.1 ps from the top's mean
   top_report: final clock slow mean 937.2 ps, spread 214.4 ps (759.8 to 974.3), port registers 2107, worst +36.8 ps at g_port[4].u_north/u_buffer/out_data[62]$_DFF_P_
   top_report: final 38586 cells, cell area 5390 um2, utilization 86.7%

The engines' clock pins now stand within 32.8 ps of each other at SS
(669.0 to 702.0 ps), against 67.6 ps in top_route_11.

Why hold at FF stays open
-------------------------

The 31 misses at FF are ``g_port[0].u_north`` (and a few of port 4)
``skid_data`` into ``out_data``. The ``skid_data`` registers hang on
``clktap_351``, behind fifteen ``BUFx4`` delay buffers of the tree's
padding; the ``out_data`` registers on ``clktap_435``, behind the long
M7 lines out of the hub. Balanced at SS (591 ps and 625 ps at the taps),
the two branches scale differently with the corner (355 ps and 478 ps at
FF: cell delay shrinks by 1.67 from SS to FF, the wires' share by 1.31),
so at FF the capture stands 140 ps after the launch. The clock stage,
which judges at SS only, delayed the head-gate clones of those
``out_data`` registers by two stages for their enables' setup, 27 ps more
at FF. Hold buffers would need setup that the port paths into the same
registers lack (six hold buffers already sit on ``st_data[58]`` to
``out_data[58]``). The cause is the tree's padding: delay-buffer chains
against wire-dominated branches; a fix needs the clock step to judge the
fast corner too, or a tree whose branches have the same make-up.

Sign-off
--------

From the checkout at commit 5b0b12f with engine_route_7's views in the
views folder and engine_route_7's sign-off run under
``build/signoff/pfe_engine``: ``signoff run signoff/pfe_top.toml --only
lock,design,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals,gatesim,bench
-j 10 --out build/signoff/pfe_top`` (no ``--record``), beside ``--only
lock,drc -j 5 --out build/signoff/pfe_top_drc``::

   fail setup/func/SS: -0.00514 ns, st_valid[0] to g_port[0].u_north/u_buffer/u_skid_gate/u_cell/ENA; 5 of 14483 endpoints miss
   fail hold/func/FF: -0.019008 ns, g_port[0].u_north/u_buffer/skid_data[42]$_DFF_P_/QN to g_port[0].u_north/u_buffer/out_data[42]$_DFF_P_/D; 31 of 14483 endpoints miss
   fail slew/func/SS: 1 pins over; worst g_port[5].u_spine/u_buffer/_1074_/Y 0.3285 ns (at most 0.32)

Against top_route_11: setup -5.1 ps at 5 endpoints (from -25.6 ps at 8;
the skid gate of north port 0 now, its head gates pass), hold at FF -19.0
ps at 31 endpoints (from -6.5 ps at 41), hold at TT met (from -2.1 ps), and
one slew pin at SS at 328.5 ps (from 19, worst 524.8 ps).

Clocks fail at FF only (port registers 51.2 ps from the mean, 24 of 2,391
over 50 ps, at ``g_port[0].u_north`` ``out_data``; 37.0 ps at SS and 37.7
ps at TT, clock slew 46.4 ps at TT). The run ends in SIGNOFF FAIL with 23
checks passing (failed: clocks; open: slack, electrical); IR reads 0.97%
VDD and 1.28% VSS, and levels passes on engine_route_7's recorded run.
The check lines are in ``runs/signoff_pfe_top_route_12.txt``. The DRC run
(``--only lock,drc -j 5``) ended in 4,026 seconds with ``PASS  drc  3 of 3
items passed`` (583 of the die's 2,912 windows, as the tool draws them;
462,126 markers in 16 rules that stock blocks break too, not judged).

Own checks
----------

``make final-skew-top`` and ``make final-timing`` on the netlists and
parasitics of the two sign-off runs (engine_route_7's and this one)::

   CLOCK SKEW FAIL: 4 misses in pfe_top at SS, TT, FF in func, shift, first: func FF: port register g_port[0].u_north/u_buffer/out_data[52]$_DFF_P_/CLK +50.2 ps from the mean, over 40 ps
   clock_skew: func SS: 37791 registers from 901.8 ps (g_port[7].u_spine/held_fields[36]$_DFF_P_/CLK) to 1009.0 ps (u_engine_3/u_context.g_entry[0].word[48]$_DFF_P_/CLK), spread 107.2 ps, limit 100 ps
   clock_skew: func TT: ... spread 83.8 ps, limit 100 ps
   clock_skew: func FF: ... spread 81.6 ps, limit 100 ps
   FLAT TIMING FAIL: 3 misses in pfe_top with 8 block parasitics at SS, TT, FF in func, shift, first: func FF: hold WNS -19.0 ps, TNS -303.2 ps, 31 failing endpoints
   flat_timing: miss: func SS: setup WNS -30.2 ps, TNS -846.5 ps, 111 failing endpoints

The hierarchy spread is 107.2 / 83.8 / 81.6 ps at SS / TT / FF (top_route_11
at SS: 119.8 ps; top_route_10: 147.8 ps): TT and FF pass for the first
time. At SS engines 3 and 7, which took three stages for 67.6 ps, now
stand latest (957 to 1009 ps). Flat setup at SS reads -30.2 ps on the
same north clock-gate enables that sign-off reads at -5.1 ps: the flat
run's port reference is an engine register (``u_engine_2``, 1017.4 ps
late at SS), since the engines' registers count in its mean, where
sign-off on the views takes a top register at 992.3 ps. The other own
checks (channels, VT share, reset, scan, assembled IR) were not run on
this build.

The routed picture ``top_routed.png`` is top_route_12's.

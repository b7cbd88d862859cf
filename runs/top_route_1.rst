top_route_1
===========

The first routed top: synthesis on the engine views of engine_route_1
(same LEF as the engine of engine_cts_3), the top's tree, global and
detailed routing with 6 threads (the flow of commit 40ac1e4), then the
final report and GDS with the engine of engine_cts_3 merged in.
Detailed routing ended with no violation. The global route kept its M7
overflow at the engines' M6 power pins on purpose (see
``flow/pfe_top/layout.mk``), and 69,141 overflows were reported:

::

   M7             1940760        130677            6.73%             0 /  3 / 62252
   Total          8326764       1327606           15.94%            12 / 10 / 69141

The final report (the top's own registers, with the engines by their
Liberty views):

::

   top_report: final timing (ps) setup_slow -298.4, tns_slow -26157.6, hold_slow -147.3, hold_tns_slow -24589.1, setup_fast 8.1, tns_fast 0.0, hold_fast -160.2, hold_tns_fast -83581.9
   top_report: final clock slow hierarchy 1004.0 to 1265.8 ps, skew 261.9 ps
   top_report: final 48464 cells, cell area 5855 um2, utilization 86.9%

The top misses setup by 298 ps and hold by 160 ps, and its clock reaches
the registers across the hierarchy over 262 ps against 100 ps. The top's
own cells grew from 22,553 placed to 48,464, of which 30,486 are buffers,
most of them hold repair against the spread of the tree. The top's tree
is the first thing to fix. This pass did not look into the paths further.
The picture is ``top_routed.png``.

How it was run, and what is not sure: the stages from the tree to
detailed routing were run through ORFS directly, not by the make targets,
so their stamps are not written. The final report and GDS were started
twice in the same work folder at the same time, and ``6_report.log`` holds
both runs; the database and GDS come from the run that finished last, so
the final figures are provisional. The global route skips the flow's
incremental routes and its repair and antenna steps
(``global_route_prepare.tcl``), because the incremental route did not
finish in 25 minutes. Hold was not repaired after routing. The worst setup
paths are the scan hops into the engines' ``scan_in`` pins through the
lockup latches, timed at 1 ns because the flow leaves ``scan_en`` free,
and then the north clock gates' enables. The tree's latency is 1.0 to
1.1 ns at SS, mostly from the delay chains that balance regions and gates.

Own checks on the final engine
------------------------------

Run by ``make final-m6-bands final-utilization final-vt-engine
final-skew-engine final-reset-engine final-scan-engine`` on the engine of
engine_cts_3 and its signoff outputs:

::

   M6 BANDS PASS: 11 bands free in 6_final.odb and pfe_engine.lef
   UTILIZATION PASS: 54.86% of the core, within 52.5% to 55.5% (target 53%)
   VT SHARE PASS: SLVT is 9.1% of 25274 cells in 6_final.odb, at most 28%
   CLOCK SKEW FAIL: 4 misses in pfe_engine at SS, TT, FF in func, shift, first: func SS: register spread 104.6 ps over 80 ps
   RESET XCHECK PASS: pfe_engine has known control outputs in all 32 cycles after a 4-cycle reset in the netlist final.v
   SCAN SHIFT PASS: 8 chains of 492, 493, 493, 493, 492, 493, 493, 493 flops in pfe_engine

Flat timing, the top's channels, skew, reset, scan and SLVT checks on the
final top were not run.

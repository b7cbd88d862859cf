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

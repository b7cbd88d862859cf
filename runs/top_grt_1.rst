top_grt_1
=========

The global routes of top_route_1 reported 62,252 overflows on M7 at 6.7%
use of its tracks, almost all on vertical edges over the north engines:

::

   M7             1940760        130677            6.73%             0 /  3 / 62252

Cause
-----

The global router treats a hard block whose obstructions reach the layer
just below its top routing layer specially: it copies the block's top
obstructions onto the top layer. The engine's abstract obstructs M6 outside
the reserved bands, and the top routes up to M7, so every M6 obstruction
band of every engine became an M7 blockage. This was measured in a copy of
the top's tree database with one net routed: 68% of the gcells over both
engine rows had no M7 capacity, in runs exactly where the engine's M6
obstructions lie (north 145.92 to 152.76 um against an obstruction from
145.93 to 153.08 um), against 4% in the channels. The overflow showed over
the north row because the stream buses cross it on M7. Routing blockages,
strap positions, the track grid and the row orientation were ruled out.
The rule was read in the public OpenROAD source, and the installed version
was only tested by its effect.

Fix
---

``flow/pfe_top/global_route_prepare.tcl`` gives the global router M8 with
no capacity as its top layer, and ``global_route_report.tcl`` sets the
layers back to M2 to M7 afterwards and deletes the few via guides up to M8
(10 in top_route_2), which the detailed router would refuse (DRT-0155).

==================  ============  ================  ==============  ==========
Global route        M7 overflow   Total overflow    Wire            Time
==================  ============  ================  ==============  ==========
top_route_1         62,252        69,141            855,433 um      54 min
scratch, same tree  27            3,334             838,964 um      not timed
top_route_2         16            3,116             see top_route_2 325 s
==================  ============  ================  ==============  ==========

About 3,100 overflows remain, 2,163 of them on M6 over the engine rows and
the spine, where the buses share the reserved M6 bands. They were in the
first route too and are left to the detailed router; the flow's repair on
the global route stays switched off because of them.

Also found: the route target called ORFS's ``do-route``, which runs the
global route a second time, so top_route_1 spent its 54 minutes twice.
The target now runs the detailed stages alone.

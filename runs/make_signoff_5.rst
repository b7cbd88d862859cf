make_signoff_5
==============

``make signoff SIGNOFF_JOBS=14`` in the kept build folder, from the
checkout at commit 5b12239, from 17:07 to 18:25. make found engine_route_14
and top_route_18 current by the content of their inputs and kept them.

::

   === signoff_pfe_engine: pass after 333 s
   signoff_all: pfe_engine exit 0, SIGNOFF PASS pfe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   === signoff_pfe_top: pass after 1843 s
   signoff_all: pfe_top exit 0, SIGNOFF PASS pfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   21 passed, 1 failed (logs in build/signoff_all)

The failing step is ``skew_top``: one gate's six port registers at
+41.2 ps from the top's mean arrival at FF, over the specification's
40 ps (runs/top_route_18.rst). The engine's figures equal those of
engine_route_14's recorded run (setup +3.8 ps at SS, hold +7.0 ps at FF).
Not part of the run: a rebuild from an empty build folder.

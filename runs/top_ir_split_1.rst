top_ir_split_1
==============

The top's sign-off IR check of top_route_1 read 5.02% (VDD) and 5.09% (VSS)
against the top's share of 2.0%, worst at the middle of the engines:

::

   fail drop/VDD: 5.0156 % (at most 2), 35.1 mV at u_engine_5 (388.23, 71.61)
   fail drop/VSS: 5.0866 % (at most 2), 35.6 mV at u_engine_6 (643.752, 71.994)

Cause
-----

The segment currents of that run (``ir/VDD.current.csv``) show how the drop
analysis loads a hardened block. Each engine's current enters at one node of
each of its 22 M6 supply pin shapes, at the middle of the 243 um strap, so all
of an engine's 121 mA goes up through the few M7 straps over the engine's
middle column:

::

   M6-M6  643.734,265.586 -> 644.140,265.586   9.645 mA
   M6-M7  644.140,265.586                      7.965 mA
   M9-M9  370.540,72.540 -> 370.540,73.340     9.477 mA

In the layout the current enters the M6 straps all along their length from
the engine's M5 straps below. The maps ``ir_pfe_top_VDD.png`` and
``ir_pfe_top_VSS.png`` show the hot column in the middle of every engine.

Fix
---

``flow/pfe_engine/power_pins.py`` now cuts each M6 supply pin of the
engine's abstract into pieces of 10.8 um, two M5 strap periods, as the last
step of ``make engine-views``. The metal is the same; only the pin shapes on
which the analysis hangs the current change.

Before it went into the flow, the effect was measured on the top of
top_route_1: signoff's own IR scripts of that run were run again in a scratch
folder, with the final DEF read under the cut abstract in place of the
database. The same scripts with the uncut abstract gave signoff's figure to
the tenth of a millivolt.

==================================  ==========  ==========
Engine abstract                     VDD         VSS
==================================  ==========  ==========
whole straps (signoff run)          5.02%       5.09%
whole straps (scratch run)          5.01%       not run
straps cut every 10.8 um            1.53%       1.39%
==================================  ==========  ==========

Both rails then meet the top's 2.0%. The grid-only estimate of
top_ir_grid_1 with the current spread along the pins read 0.82% and 0.93%
with lighter engines (64.8 mW against 85.3 mW). The maps of the cut case are
``top_ir_split_1_VDD.png`` and ``top_ir_split_1_VSS.png`` (drawn by
``scripts/ir_map.py``, red at 2.0%).

Not checked: whether the engine's own drop, which sign-off judges at the
engine level against 0.4%, changes with the cut abstract (it does not read
the abstract). The first top built on the cut abstract is top_route_2.

engine_route_7
==============

engine_route_6's build folder taken again from its buffer ECO stage with
``make engine-views ENGINE_CORES=14`` (07:25 to 08:51), because commit
d9d80ab edited the buffer ECO's script, an input of that stage. The
engine's path through the script is unchanged: it does not set
``ECO_KEEP_CLOCK_WIRES``, so the full route along the kept guides
removes the wires of every net, as before. The stages up to the route
were kept (their inputs had not changed). The run was made to learn
whether the stage repeats, so that the top built on engine_route_6's
views stays valid.

The buffer ECO does not repeat exactly
--------------------------------------

Every ``eco_route:`` line of the stage (the six clock leaves moved, 193
hold buffers, one slew split, 25,571 nets losing their wires) is the
same as engine_route_6's. The full detailed route that follows, at the
same thread count, is not::

   engine_route_6:  eco: routed setup -9.7 ps (slow), hold -2.4 ps (fast), 4.1 ps (slow)
   engine_route_7:  eco: routed setup -21.0 ps (slow), hold -1.2 ps (fast), 3.8 ps (slow)
   engine_route_7:  eco: after ECO setup 4.7 ps (slow), hold 3.1 ps (fast), 11.5 ps (slow)
   engine_route_7:  engine_report: final clock slow mean 299.9 ps, spread 51.9 ps (277.9 to 329.8)

The flavour swaps then took 61 cells (36 to SLVT, 25 slower) against
engine_route_6's 61 (35 and 26). The abstract (LEF) came out byte for
byte the same; the netlist, parasitics and the three Liberty views did
not (boundary arcs within a few ps, for example a clock-to-output of
178.3 ps in engine_route_6's slow view against 181.3 ps). So a build
from committed files gives a different, equally routed engine, not the
same one. The cause inside the router was not traced.

Sign-off
--------

``signoff run signoff/pfe_engine.toml -j 4 --out
build/signoff/pfe_engine_7`` (all checks, without ``--record``)::

   SIGNOFF PASS pfe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: setup_slack_ns=0.004723 hold_slack_ns=0.00312 cell_area_um2=3482.2 power_mw=85.19

DRC, LVS, IR, slack, clocks and electrical pass, as in engine_route_6.

What the build folder holds after it
------------------------------------

The top's stages up to its buffer ECO were built on engine_route_6's
views, and their inputs hash the views' content. To go on with the top
without building it again from synthesis, engine_route_6's views (kept
from before the run) were put back into the views folder, so the top's
timing, in the flow and in its sign-off runs, uses engine_route_6's
views, while the engine layout in the build folder, and so the GDS that
the top's final stage merges, is engine_route_7's. Both have the same
abstract.

After the top's final stage (top_route_12) had run, engine_route_7's
views went back into the views folder, and the engine was signed off
again with ``signoff run signoff/pfe_engine.toml --record -j 4 --out
build/signoff/pfe_engine`` (from the checkout at commit 5b0b12f)::

   SIGNOFF PASS pfe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same figures as above (``runs/signoff_pfe_engine.txt``,
``runs/signoff.csv``). The top's sign-off of top_route_12 times the
engines by these views and reads this run for its levels check, so the
sign-off judges the engine that the GDS holds; the top's stages in the
build folder stand on engine_route_6's views, and ``make`` redoes them.

Own checks
----------

Run in a later session on the same build folder and the recorded sign-off
run above: ``make final-skew-engine final-utilization final-m6-bands
final-reset-engine final-vt-engine final-scan-engine FINAL_CPUS=8-13
FINAL_THREADS=3`` (checkout at commit 2ab4690)::

   CLOCK SKEW PASS: pfe_engine at SS, TT, FF in func, shift within 80 ps of spread and 40 ps at the ports
   UTILIZATION PASS: 54.85% of the core, within 52.5% to 55.5% (target 53%)
   M6 BANDS PASS: 11 bands free in 6_final.odb and pfe_engine.lef
   RESET XCHECK PASS: pfe_engine has known control outputs in all 32 cycles after a 4-cycle reset in the netlist final.v
   VT SHARE PASS: SLVT is 9.0% of 24929 cells in 6_final.odb, at most 28%
   SCAN SHIFT PASS: 8 chains of 492, 493, 493, 493, 492, 493, 493, 493 flops in pfe_engine

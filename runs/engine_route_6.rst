engine_route_6
==============

The engine rebuilt from synthesis in an empty build folder on a new
machine (``make engine-views ENGINE_CORES=14``, 23:33 to 02:14), with the
flow of commit 7700609 (the checkout stood at c1442e5, which changed only
records and documents), then signed off in full with ``signoff run
signoff/pfe_engine.toml --record -j 4 --out build/signoff/pfe_engine``. It is
the first build with both parts of the buffer ECO as the flow now has
them: the clock steps that move a slow clock leaf's buffer to its
registers (engine_route_5) and the apply step that routes every net again
along the kept guides.

Up to global route
------------------

The stages up to global route printed the same figures as engine_route_3
(same flow and thread count)::

   engine_report: cts timing (ps) setup_slow 33.8, tns_slow 0.0, hold_slow 7.7, setup_fast 274.0, tns_fast 0.0, hold_fast 4.9
   engine_report: global route timing (ps) setup_slow -20.8, tns_slow -20.8, hold_slow 10.3, setup_fast 153.7, tns_fast 0.0, hold_fast 1.8
   engine_report: global route clock slow mean 337.0 ps, spread 83.1 ps (313.3 to 396.3)

Detailed route took 49 minutes with 14 threads and ended with no
violation.

Buffer ECO
----------

The clock steps listed six ``u_select`` leaf nets over 57 ps at TT (65.6
to 85.6 ps) and moved each one's ``BUFx12`` and dummy load to the centre
of its five or six registers, 12 cells in all. The route of the nine
changed nets took 26 minutes (188, 9, 4, 0 violations). On the wires
extracted again the apply step read::

   eco_route: routed setup -10.2 ps (slow), hold -14.4 ps (fast), -7.4 ps (slow), 23 pins over the slew limit
   eco_route: hold round 2, 6 buffers, 0 pins skipped setup -10.2 ps (slow), hold -0.1 ps (fast), 10.4 ps (slow), 23 pins over the slew limit
   eco_route: net5327 split, 39 of 78 loads behind eco_slew_0 at their centre
   eco_route: 0 clock buffers, 193 hold buffers, 1 slew buffers
   eco_route: 360 nets to route again
   eco_route: wires of 25571 nets removed, guides kept

The full detailed route along the kept guides took 53 minutes and ended
with no violation (14,318, 2,700, 2,238 and then 10 violations before the
last passes). The flavour swaps (61 cells: 35 to SLVT for setup, 26 slower
for hold) and the final report followed::

   eco: after ECO setup 14.6 ps (slow), hold 3.1 ps (fast), 10.7 ps (slow)
   engine_report: final clock slow mean 300.0 ps, spread 51.9 ps (277.6 to 329.6)
   engine_report: final clock fast mean 168.4 ps, spread 34.0 ps (153.5 to 187.5)
   engine_report: final 24929 cells, cell area 3482 um2, utilization 54.8%

Sign-off
--------

``SIGNOFF PASS pfe_engine: 28 passed`` in 769 seconds (not applicable:
frozen, antenna, rebuilt, levels, faults, record). The check lines are in
``runs/signoff_pfe_engine.txt`` and the figures in ``runs/signoff.csv``.

=============================  ==============  ==============  ==========
Figure (sign-off)              engine_route_3  engine_route_6  Limit
=============================  ==============  ==============  ==========
Setup slack, SS                +6.3 ps         +14.6 ps        >= 0
Hold slack, FF / SS            +3.0 / +11.8    +3.1 / +10.7    >= 0
Clock slew, TT                 85.6 ps (33     31.7 ps         60 ps
                               pins over)
Register spread, SS            69.2 ps         51.9 ps         80 ps
Port registers from the mean   not recorded    22.4 ps         40 ps
Static drop VDD / VSS          0.371 / 0.404%  0.37 / 0.40%    0.6%
Cells, cell area               24,844, 3476    24,929, 3482    plan
                               um2             um2             27,000
=============================  ==============  ==============  ==========

The register spread and the port figure are sign-off's own (clocks
check); the own skew check (``make final-skew-engine``) ran on this
run's netlist and parasitics, with its figures in the README.

Result
------

The engine is signed off: engine_route_6 is the first engine build whose
sign-off run ends in SIGNOFF PASS. Its views (``build/pfe_engine/views``,
written one corner a session) are those that the top now builds on.

engine_grid_1
=============

A trial of a stronger engine grid, made in a scratch checkout and not
kept: M5 straps of 0.312 um every 2.7 um (first grid 0.12 um every
5.4 um) and M6 straps of 0.544 um (first grid 0.288 um), in the same places
outside the reserved bands, with a slew margin of 20% and a capacitance
margin of 10% in repair. The engine was rebuilt from the floorplan with 8
threads.

The static drop was estimated with signoff's own IR script of
engine_route_1, run on this grid's database after the tree, with the same
power per instance and the engine's M6 pins as the feeds. The macros carry
75 of the 85 mW and keep their names, so the estimate covers most of the
current. The same script on the first grid read 8.22 mV against signoff's
8.01 mV.

==================  ==========  ==========  =================  ==========
Grid                VDD drop    VSS drop    Global route       Wire
==================  ==========  ==========  =================  ==========
first grid          5.61 mV     8.01 mV     0 overflows        401,580 um
trial grid          2.29 mV     2.63 mV     16 overflows       456,060 um
==================  ==========  ==========  =================  ==========

The trial grid meets the engine's 0.4% (2.8 mV) by a small margin, but it
takes 24% of the M5 tracks and 17% of the M6 tracks away from signals:

::

   [INFO GRT-0096] Final congestion report:
   M4              461092        141054           30.59%             1 /  0 /  4
   M5              443331         89149           20.11%             0 /  2 / 11
   [ERROR GRT-0116] Global routing finished with congestion.

With ``-allow_congestion`` in ``GLOBAL_ROUTE_ARGS`` the first global route
goes on, but the incremental route after repair stopped with the same
error, so the run never reached detailed routing. The first grid is kept
for the routed engine, whose drop stays open. The next grid should take
the room from the strip's M5 straps where the macros' current does not
pass, and the incremental route needs the same allowance.

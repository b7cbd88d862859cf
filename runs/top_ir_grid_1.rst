top_ir_grid_1
=============

Made by ``flow/pfe_top/ir_grid.tcl`` on the top floorplan of
top_placement_1 (M7 to M9 grid, 63 bumps a rail on the 50 um
checkerboard, each fed over its 16 um pad), at commit a37a49e.

The loads are estimates: each engine draws 64.8 mW (24.8 mW of SRAM from
the abstract models, 40 mW of logic), and the top's own logic 21 mW,
539 mW in all at 0.7 V.

============================================  =====================  =====================
Engine current                                VDD                    VSS
============================================  =====================  =====================
Spread along the engine's M6 power pins       5.7 mV, 0.82%          6.5 mV, 0.93%
One node a pin shape, as in sign-off          26.6 mV, 3.80%         27.0 mV, 3.85%
============================================  =====================  =====================

With the current spread, the top's share of 2.0% is met with room. With
the current of each engine on one node of each pin shape, both rails miss
it. A test on an earlier floorplan showed why: ten times less resistance
in M8 and M9 changed the drop by under 1 mV, while the same change in M6
took it from 25.8 to 9.4 mV. The drop then lies along the engine's own M6
straps, which belong to the engine's 0.4% share, and not in the top's
mesh. The top's sign-off figure will stay near 3.8% until the engine's
abstract carries its power pins in pieces or the drop analysis spreads a
block's current along its pins. This is open.

The run went through a development copy of the make setup. The
``top-ir-grid`` target has not been run since the script was changed to
leave out the power of unplaced cells.

Power grid
----------

Both rails reach the top through bumps on the chip's 50 um grid, laid out as
a checkerboard of VDD and VSS over the whole die. Each bump lands on the M9
straps of its own rail under its 16 um pad. M9 and M8 carry only power and
form two wide meshes. M7 straps join the meshes to the engines' M6 power pins
and to the rails of the top's own cell rows. The script is
``flow/pfe_top/pdn.tcl``, and the bumps are placed by ``flow/pfe_top/bumps.tcl``
after the grid is built.

Bump model
~~~~~~~~~~

Each rail has one bump per 5,000 um2, and the nearest bumps of one rail are
71 um apart. The bump pitch is fixed by the chip. The pad size of 16 um is an
assumption of this design, and a larger pad only lowers the drop. A bump is
written as a block pin of its rail on every M9 strap of that rail under the
pad, cut into 2 um pieces. The sign-off drop analysis and the grid-only run
below therefore feed each rail over the whole pad and not at one point. The
die follows the engine outline, so the bump count follows it too. The
floorplan of the current engine abstract (245.5 by 123.9 um) gives a die of
1,031.9 by 279.9 um with 22 columns and 6 rows of bumps, 63 for each rail.

Drop budget
~~~~~~~~~~~

The specification limits the static drop to 3% of each rail at 1.25 times the
power-virus power. Static drop scales with the current, so the limit is 2.4%
at the virus power. It is split between the levels, whose drops add:

==================================  ==========  =========
Part                                Share       At 0.7 V
==================================  ==========  =========
Engine, from its M6 pins inward     0.4%        2.8 mV
Top, from the bumps to the M6 pins  2.0%        14.0 mV
Together, at the virus power        2.4%        16.8 mV
Together, at 1.25 times             3.0%        21.0 mV
==================================  ==========  =========

The loads are estimates. Each engine draws 64.8 mW at the virus load: 24.8 mW
for its seventeen macros, taken from abstract SRAM models, and 40 mW of logic,
the top of the range expected. The top's own logic is taken as 21 mW, the
engine's logic scaled by cell count (14,000 against 27,000). The whole design
then draws 539 mW, or 0.77 A at 0.7 V.

Mesh sizes
~~~~~~~~~~

The engines set the current density, 92.6 mA a rail over 30,400 um2, which is
3.0 A/mm2. One bump therefore feeds up to 15.2 mA. A sheet of resistance
``Rs`` fed from pads of radius ``a`` in a lattice of cells of radius ``R``
(the circle of 5,000 um2, 39.9 um) drops

``V = I Rs / (2 pi) * (ln(R / a) - 1/2 + a^2 / (2 R^2))``

from the pad edge to the farthest point. A 16 um pad counts as a circle of
9.0 um, so the bracket is 1.01 and ``V = 2.45 mV`` per ohm a square. Of the
top's 14 mV, 8 mV is given to the meshes and the rest to the M7 straps, the
via stacks and the convergence strip, which draws more than the engine's
average. That asks for ``Rs`` of at most 3.3 ohm a square.

M8 runs east to west and M9 north to south, so the two layers act as one
sheet of ``0.4 ohm * sqrt((p8 / w8) * (p9 / w9))``, where 0.4 ohm a square is
the sheet resistance that sign-off takes for M8 and M9 and ``p / w`` is the
pitch of one rail's straps over their width. Each layer must then give each
rail at least 12% of its area. The straps of one rail repeat every 8 um, so
that every pad covers at least two straps of its own rail, and the minimum
width is therefore 1.0 um. The straps are 1.6 um wide (20% a rail, 3.2 um of
space between VDD and VSS), which gives 2.0 ohm a square and 4.9 mV by the
formula, and keeps a margin for the convergence strip.

================  ========  ==========  ===============  ===================
Layer             Width     Rail pitch  Direction        Joined to
================  ========  ==========  ===============  ===================
M9                1.6 um    8.0 um      north to south   M8, 114 nm cuts
M8                1.6 um    8.0 um      east to west     M7
M7                0.288 um  5.4 um      north to south   M6 pins, M2 rails
M1, M2 (rows)     0.018 um  0.54 um     east to west     each other
================  ========  ==========  ===============  ===================

M7 straps
~~~~~~~~~

The M7 straps are 0.288 um wide and the two rails alternate every 2.7 um, so
every row segment in a 10 um channel meets both rails. They take 11% of the M7
tracks, which leaves room for the stream buses that run north to south over
the north engines. Over the engines they cross the M6 power pins and are
joined to them by V6 arrays at a 78 nm cut pitch, because the default pitch
breaks the kit's cut spacing. In the strips, channels and spine they drop to
the M2 rails through via stacks.

Engine grid
~~~~~~~~~~~

Inside the engine the grid is built by the engine flow: M1 and M2 rails, M5
straps, and M6 straps outside the bands kept free for the top's buses, with
the macros joined from M4 to M5. Its M6 straps are the engine's power pins,
and the engine's own drop is measured from them with its 0.4% share.

Grid-only run
~~~~~~~~~~~~~

The grid-only run solves the top's grid on the real bump sites before the
engine grid is frozen. It reads the floorplan database, which holds the
grid, the bumps, the engine abstracts and the tap cells, with the kit's
resistances and sign-off's value for M8 and M9. Each engine draws its 64.8 mW.
The top's 21 mW is spread over its tap cells, which stand in for its cells
until they are placed. You run it with::

    make top-ir-grid

It writes ``build/pfe_top/ir_grid/summary.txt`` and a map of both rails
(``ir_map.png``). It solves each rail twice. In the lumped model the engines
are their abstract, which is how the sign-off analysis sees them: an
engine's whole current enters at its pins, and every pin shape is one node.
In the distributed model each M6 pin shape is cut into pieces of one 10.8 um
period, each a pin of its own with an equal share of the current, which is how
the engine's grid draws it.

The run on the floorplan of the current engine abstract gave these worst
static drops (``build/pfe_top/ir_grid/summary.txt``):

============  ====  =========  ===========  ===========================
Engine model  Rail  Drop (mV)  Drop (%)     Against the top's 2.0%
============  ====  =========  ===========  ===========================
Distributed   VDD   5.7        0.82         met
Distributed   VSS   6.5        0.93         met
Lumped        VDD   26.6       3.80         missed
Lumped        VSS   27.0       3.85         missed
============  ====  =========  ===========  ===========================

The meshes themselves are not what sets the lumped figure. On an earlier
floorplan with a temporary engine view of the planned 264 by 130 um outline,
the lumped VDD drop of 25.8 mV moved by under 1 mV with M8 and M9 at a tenth
of their resistance and fell to 9.4 mV with M6 at a tenth, so most of it is current running along the engines' M6 pin
straps between the one node of each shape and the V6 arrays. Until the engine
abstract carries its pins in pieces, or sign-off spreads a block's current
along its pins, the top's figure in sign-off will read the lumped value.

All figures rest on the estimated loads above, and the SRAM part of them
comes from abstract models. The run has not been repeated with the placed
top's own power, and the sign-off drop check has not been run on this grid.

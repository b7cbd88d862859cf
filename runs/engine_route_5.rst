engine_route_5
==============

The routed database of engine_route_3 taken again through the buffer ECO,
the flavour swaps, the final report and the views, in a copy of that build
(``make engine-views ENGINE_WORK=<copy> ENGINE_CORES=7``), with the buffer
ECO's clock steps of commit 7746a88: the clock nets that drive a register
clock pin near the clock slew limit at TT are listed, and each one's leaf
buffer and its dummy load move to the centre of its registers, so that the
long wire moves in front of the buffer and the tree keeps its depth. It
was made to mend engine_route_3's one sign-off miss (85.6 ps of clock slew
at TT at 33 register clock pins) without the extra stage that cost
engine_route_4 its register spread.

What the clock steps did
------------------------

The list step found the same six ``u_select`` leaf nets as in
engine_route_4 (65.6 to 85.6 ps at TT). Each leaf ``BUFx12`` stood at the
context macro's lower left corner (189 to 193, 16 to 17 um), with only the
tree's dummy load (a ``clkload`` cell) beside it and its five or six
registers 50 to 60 um away at 214 to 227, 62 to 72 um. The parent net of
each pair comes from a ``BUFx12`` at about 210, 45 um, so after the move
the parent's wire is shorter as well::

   eco_route: clock net clknet_4_14_0_u_select.g_entry\[7\].u_entry_gate.gated_clk (85.6 ps at TT): clkbuf_4_14_0_u_select.g_entry\[7\].u_entry_gate.gated_clk and 1 dummy loads moved from 190.4, 16.9 to 219.8, 66.2 um, the centre of 6 registers
   eco_route: 12 clock cells moved, 0 clock buffers added
   eco_route: 9 nets to route again

The detailed route of those nine nets took 34 minutes with 7 threads
(189, 9, 4 and 0 violations): the moved cells landed on other nets' wires,
which the router had to move. The session that ran it had read part of
its script before an edit of the file and stopped after writing its
database (an error on a line that the edit had shifted); the code that it
ran for this step is the same as that of the landed script, and the
database was kept. The script is now replaced by rename, not rewritten in
place, while a run reads it.

The buffer ECO
--------------

The wires were extracted again and the apply step found setup -10.3 ps at
SS and hold -14.4 ps at FF and -7.2 ps at SS (engine_route_3: -10.7, -7.1
and +9.2 ps): the moved registers now take their clock earlier, so paths
that they launch lost hold. Three rounds placed 193 hold buffers (hold at
both corners since commit 7746a88) and one slew split. Its detailed route
stopped twice on DRT-1231 (a register pin without an access point beside
a new cell): the first time the pin's net lost its wires and the route ran
again; the second time the pin was on a new net with no wires to remove,
and the stage failed. Commit b778042 legalizes new and moved cells two
sites clear of their neighbours instead of one, and the apply step ran
again from the clock steps' database; its route stopped once more on
DRT-1231 (the scan enable pin of ``u_select.g_entry[5].offset[20]``),
whose net lost its wires, and ran again, and then ended with 49
violations (25 shorts, 15 end-of-line keep-outs, 6 spacings; most between
a hold buffer's net and a neighbour on M2) that stayed through its last
iterations. The script wrote that database without looking at the count;
it was not used. Each of these routes took 35 to 40 minutes with 7
threads.

Commit 7700609 makes the stage fail on any violation left by its route,
and makes the apply step remove every net's wires and keep their guides,
so that every pin gets its access points at the start, as the top's clock
ECO does. That version has not run on the engine.

The clock move on its own
-------------------------

The database of the clock steps (``5_route_clock.odb``, routed clean) was
timed with its own extraction by a short script (not part of the flow;
the same script on engine_route_3's routed database and extraction gives
that run's sign-off figure, 85.6 ps at 33 pins):

=============================  =================  =================  ==========
Figure                         engine_route_3     after the clock    Limit
                               (routed, before    move (before the
                               the buffer ECO)    buffer ECO)
=============================  =================  =================  ==========
Clock slew at TT, worst        85.6 ps, 33 pins   49.1 ps (a bank    60 ps
register clock pin             over               macro's clk), none
                                                  over
Register spread SS / TT / FF   not measured on    50.1 / 40.2 /      80 ps
(stage report)                 this database      39.0 ps
                               (69.2 ps SS at
                               sign-off)
Setup SS                       -10.7 ps           -10.3 ps           0 (after
                                                                     the ECOs)
Hold FF / SS                   -7.1 / +9.2 ps     -14.4 / -7.2 ps    0 (after
                                                                     the ECOs)
=============================  =================  =================  ==========

The move mends the clock slew and narrows the register spread, since the
moved registers were among the latest. It leaves more hold to repair,
which the buffer ECO has to place and route.

Result
------

No engine was signed off from this run, and the flow's figures stay those
of engine_route_3. Its build folder did not survive the machine's stop, so
the clock steps' database is gone with it. The landed flow (commit 7700609) holds the clock move
and the full route of the buffer ECO, which has not yet run on the
engine.

handoff_3
=========

``make handoff-views handoff-check HANDOFF_DIR=/var/cache/handoff15
HANDOFF_THREADS=2`` on the builds in the build folder: engine_route_7
(commit d9d80ab) and top_route_15 (commit 9c7f2af), from the checkout at
commit 5942e8a with the hold patch stage's files not yet committed (the
manifest names ``5942e8a-dirty``). The hand-off folder lay outside the
build folder, so that the views of make's own hand-off stay as they were.
The engine views are engine_route_7's, each corner written in a session
of its own (``flow/pfe_engine/views.tcl``).

The comparison of the top timed on the engine views with flat timing of
the engine netlists fails on 8 of 112 boundary groups (handoff_2: 18,
handoff_1: 22)::

   handoff_check: miss: setup at SS: u_engine_1 reset in reads 579.5 ps on the view and 528.0 ps flat (+51.5 ps, limit 32.5 ps)
   handoff_check: miss: setup at SS: u_engine_2 reset in reads 557.1 ps on the view and 521.5 ps flat (+35.6 ps, limit 32.5 ps)
   handoff_check: miss: setup at SS: u_engine_4 reset in reads 347.6 ps on the view and 315.0 ps flat (+32.6 ps, limit 32.5 ps)
   handoff_check: miss: setup at SS: u_engine_5 reset in reads 579.5 ps on the view and 527.9 ps flat (+51.6 ps, limit 32.5 ps)
   handoff_check: miss: setup at SS: u_engine_6 reset in reads 556.3 ps on the view and 520.6 ps flat (+35.7 ps, limit 32.5 ps)
   handoff_check: miss: hold at FF: u_engine_1 candidate in reads 50.6 ps on the view and 30.7 ps flat (+19.9 ps, limit 19.4 ps)
   handoff_check: miss: hold at FF: u_engine_2 candidate in reads 53.6 ps on the view and 34.0 ps flat (+19.6 ps, limit 19.4 ps)
   handoff_check: miss: hold at FF: u_engine_4 scan out reads 146.3 ps on the view and 117.8 ps flat (+28.5 ps, limit 19.4 ps)
   HANDOFF CHECK FAIL: 8 engine boundary groups off flat timing

==========================  ==============  ==============  ==============
Group                       handoff_1       handoff_2       handoff_3
==========================  ==============  ==============  ==============
scan in, setup at SS        +27 to +133 ps  +51 to +143 ps  +17.0 to +23.1
                                                            ps, within
reset in, setup at SS       +48 to +61 ps   +53 ps (2 of 8) +32.6 to +51.6
                                                            ps (5 of 8)
candidate in, hold at FF    within limit    +19.5 to +20.9  +19.6 to +19.9
                                            ps              ps (2 of 8)
scan out, hold at FF        +71.1 ps        +31.1 ps        +28.5 ps
groups over the limit       22              18              8
==========================  ==============  ==============  ==============

The scan inputs, which differed most before, are now within the limit.
Each group over the limit is one where the view reads more slack than
flat timing, and flat timing still meets it with room: the reset inputs
keep 315 to 528 ps of setup at SS, the candidate inputs 30.7 and 34.0 ps
of hold at FF and engine 4's scan output 117.8 ps. The reset path runs
from the top's ``reset_column_n`` register, which drives two engines
over a long wire, into each engine's first reset register; a timing model
holds the engine's input wire and pin as one capacitance, and the arc
behind it was characterized from a strong driving cell, so a weak driver
at the end of a long wire reads less delay on the view than flat. That
cause was reasoned from the paths in ``check/comparison.tsv``, not
traced further. The item stays in ``signoff/pending``.

The flat session of this check reads the top's constraints as they are,
whose port budgets take their reference from every register in the flat
netlist, engines included; it read setup -17.4 ps at SS over the whole
top, which the check prints and does not compare. ``make final-timing``,
which takes the reference from the top's own registers as the
specification counts it and as sign-off takes it, met setup on the same
top (runs/top_route_15.rst).

Not checked: TT, hold at SS and setup at FF, and shift mode.

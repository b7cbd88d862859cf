handoff_5
=========

``make handoff-views handoff-check HANDOFF_DIR=/var/cache/handoff17
HANDOFF_THREADS=1`` at commit 23bbc4f on engine_route_7 and top_route_16,
the builds that handoff_4 read. The comparison now passes::

   HANDOFF CHECK PASS: every engine boundary group within its limit of flat timing, setup at SS and hold at FF

Cause of handoff_4's eight misses
---------------------------------

Three probes on the same builds, run before the change:

1. The engine's fast view written twice by ``flow/pfe_engine/views.tcl``,
   once as it stands and once with every derate set to 1.0 after the
   constraints: the two files are the same byte for byte, and the same as
   the flow's view. ``write_timing_model`` leaves ``set_timing_derate`` out
   (OpenROAD pull request 2701 made it so on purpose). The top derates the
   view's delay arcs with its own derates, but not its setup and hold arcs,
   so each of those held the underated delays of the data path and clock
   tree inside the engine.
2. handoff_4's flat sessions again, with every cell and net inside the
   engines at a derate of 1.0 (``/var/cache/derate_exp``). The slack
   that the views read above flat timing fell from +52.1 to +29.8 ps at
   the reset inputs (setup at SS) and from +19.9 to +8.7 ps at the
   candidate inputs (hold at FF), but only from +28.8 to +24.1 ps at
   engine 4's scan output.
3. Path reports of that scan output and of engine 1's reset input, on the
   views and flat (``/var/cache/scanout_exp``). The scan output's hold check
   counts from the port reference that the top's constraints choose with
   ``at_mean_arrival``. On the views that is a top register
   (``g_port[5].u_spine/held_fields[19]``, clock at 525.7 ps at FF); flat,
   the engines' registers count too, and it was one inside engine 7
   (548.0 ps), 22.3 ps later. So every path to or from a top port moved by
   22.3 ps between the two sessions. ``make final-timing`` had already
   taken the reference from the top's own registers; the comparison had
   not. The reset path reaches ``u_engine_1/rst_n`` at SS with 132.9 ps of
   slew, behind an ``INVx2`` that drives 17 pins, where the view's scalar
   setup arc was written with the input driven by a ``BUFx4``.

The earlier reading of the cause (a weak driver and a long wire against
the view's single pin capacitance) was wrong in part: each input pin of the
view already holds the whole capacitance of the net behind it (8.6165 fF
at ``cd_ready``, as ``report_net`` gives it).

Change (commit 23bbc4f)
-----------------------

- ``flow/handoff/derate_fold.tcl``: in a session of the level alone, each
  input launched at the ideal clock edge, the worst setup and hold slack
  with the derates and with every derate at 1.0; ``fold_views.py`` adds
  the difference to that input's setup and hold arcs, and fails on an arc
  whose input has no figure (seen failing on a table without ``rst_n``).
  The engine's hand-off views are folded from the flow's views; the top's
  views are written on the folded engine views and folded in turn. The
  flow's own engine views, which the top's layout stages read and which
  the top's sign-off run names, are left as written.
- ``scripts/level_reference.tcl``: the port reference from the level's own
  registers, moved out of ``scripts/flat_sta.tcl`` and read by the
  comparison's sessions too.

Figures
-------

Derate folded into the setup and hold arcs (``handoff:`` lines):

=========  ==============  ==============
Corner     engine inputs   top inputs
=========  ==============  ==============
SS         16.7 to 25.2    49.6 to 63.7
TT         11.7 to 18.0    37.0 to 46.4
FF         8.9 to 13.8     30.8 to 36.6
=========  ==============  ==============

How much more slack the views read than flat timing, in ps, at the
largest:

==========================  ==============  ==============  ==============
Group                       handoff_4       handoff_5       limit
==========================  ==============  ==============  ==============
reset in, setup at SS       +29.3 to +52.1  +8.6 to +31.4   32.5
candidate in, hold at FF    +18.6 to +19.9  +7.0 to +8.3    19.4
scan out, hold at FF        up to +28.8     up to +8.6      19.4
any group, setup at SS      +52.1           +31.4           32.5
any group, hold at FF       +28.8           +8.7            19.4
==========================  ==============  ==============  ==============

Where the fold overshoots, the views now read less slack than flat timing:
setup at SS at the candidate inputs by 15.0 to 21.6 ps (handoff_4: 1.6 to
8.2 ps more) and at the stream inputs by 5.2 to 12.8 ps (handoff_4: 3.9 to
11.5 ps more), hold at FF at the reset inputs by 3.0 to 10.1 ps (handoff_4:
1.7 to 8.8 ps more). Why flat timing loses less to the derates there than
the engine alone does was not traced. The check judges the distance
either way.

The check is still seen to fail on a bad input: ``make check-demo-handoff
HANDOFF_DIR=/var/cache/handoff17``, with the slow engine view standing in
for the fast one::

   HANDOFF CHECK FAIL: 56 engine boundary groups off flat timing, first: hold at FF: u_engine_0 candidate in reads 25.0 ps on the view and 59.9 ps flat (-34.9 ps, limit 32.5 ps)
   DEMO PASS: the comparison fails on hold at FF when the fast view is the slow one

and flat timing, whose port reference moved into
``scripts/level_reference.tcl``, still fails on its planted slow path
(``make check-demo-timing``)::

   FLAT TIMING FAIL: 1 misses in pfe_engine with 0 block parasitics at SS in func, first: func SS: setup WNS -132820.8 ps, TNS -132820.8 ps, 1 failing endpoints (paths in /var/cache/pfe-build/checks/demo_timing/check/func_SS/paths.rpt)
   flat_timing_slow_path: PASS, the flat timing check fails on the path into u_queue.g_entry[29].stored[17]$_DFF_P_

Over the whole top, the views read setup 0.0 ps at SS (flat 0.0) and hold
5.0 ps at FF (flat 3.1); with the unfolded views handoff_4 read 6.1 ps.

Left open
---------

The reset inputs stay closest to the limit (+31.4 ps at engines 1 and 5):
the view's setup arc is one figure, written with a sharp input slew, and
the top drives each engine's ``rst_n`` with 128 to 133 ps of slew at SS.
Not checked: TT, hold at SS and setup at FF, and shift mode.

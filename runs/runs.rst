Runs
====

One row a run of the physical flow, newest last. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty.
Placement slack uses ideal clocks and estimated wire parasitics, and the
macros' typical-only timing with a 10% derate, so it is an estimate. A
dash means the stage did not produce the figure.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Records
-------

- `engine_placement_1 <engine_placement_1.rst>`_: first placement of the
  engine at full size.
- `top_placement_1 <top_placement_1.rst>`_: first placement of the top
  with the engines as macros.
- `top_ir_grid_1 <top_ir_grid_1.rst>`_: grid-only static drop of the top
  on the bump sites.
- `bench_1 <bench_1.rst>`_: benches, coverage and mutants on the RTL.
- `engine_cts_1 <engine_cts_1.rst>`_: first clock tree and global route of
  the engine, not converged.
- `engine_cts_2 <engine_cts_2.rst>`_: second clock tree; skew met at the
  tree, lost at global route.
- `top_placement_2 <top_placement_2.rst>`_: the top after the router was
  pipelined.
- `engine_cts_3 <engine_cts_3.rst>`_: clock tree fixes for outlying leaf
  registers and long macro chains, routed and put through the ECO stage.
- `engine_route_1 <engine_route_1.rst>`_: the engine_cts_2 tree routed,
  and the first whole signoff run of the engine.
- `engine_grid_1 <engine_grid_1.rst>`_: a stronger engine grid, which met
  the IR share in an estimate and overflowed global routing.
- `top_route_1 <top_route_1.rst>`_: the first routed top, with its final
  report and GDS.
- `top_ir_split_1 <top_ir_split_1.rst>`_: the top's drop with the engine's
  supply pins cut into pieces, 5.0% down to 1.5%.
- `top_grt_1 <top_grt_1.rst>`_: why the top's global route lost M7 over
  the engines, and the empty-M8 fix.
- `top_cts_trials_1 <top_cts_trials_1.rst>`_: seven other clock trees for
  the top, none kept.
- `top_route_3 <top_route_3.rst>`_: the top rebuilt with the cut pins, the
  route fix and the scan order by clock leaf, and its sign-off run
  (top_route_2 is described there).
- `engine_grid_2 <engine_grid_2.rst>`_: a second engine grid that meets the
  drop share and misses setup, not kept.
- `top_route_4 <top_route_4.rst>`_: the top's clock gates cloned over
  their registers, setup at the tree stage from -217.6 to -33.8 ps.
- `top_route_5 <top_route_5.rst>`_: the top built by ``make signoff`` with
  the repair on the global route and no routing marker, and its sign-off
  run.
- `make_signoff_1 <make_signoff_1.rst>`_: the first ``make signoff`` run
  to its end, from a clean checkout.
- `ir_window_1 <ir_window_1.rst>`_: the engine's drop in the 64-byte
  workload window, over its share as the virus window is.
- `ir_assembled_1 <ir_assembled_1.rst>`_: each engine's drop added to the
  top's at its pins, held at 1.25 times to 3%.
- `handoff_1 <handoff_1.rst>`_: hand-off views of both levels, and the
  engine views against flat timing at the engine boundaries.
- `bist_final_netlist_1 <bist_final_netlist_1.rst>`_: March BIST on the
  final netlists, from the gate-level logs, and the top's fault in one
  engine.
- `mutant_survivor_92 <mutant_survivor_92.rst>`_: why the top's last
  surviving mutant, a match-stage clock gate enable, is not visible at the
  ports.
- `gatesim_scan_trace_1 <gatesim_scan_trace_1.rst>`_: the gate-level scan
  failure traced to the bench's way out of shift, and the flush that fixes
  it.
- `engine_route_2 <engine_route_2.rst>`_: row-end straps, clock on M4 to
  M6 and slew margins; the engine of the final builds.
- `top_route_6 <top_route_6.rst>`_: the new top clock tree on the old
  engine, and the first test of the clock ECO on the routed top.
- `top_grt_2 <top_grt_2.rst>`_: where the top's global-route overflow lies
  and what more router iterations do to it.
- `top_route_7 <top_route_7.rst>`_: the top of make_signoff_2 on the
  engine of engine_route_2, and the clock ECO that stopped on DRT-1231.
- `handoff_2 <handoff_2.rst>`_: hand-off views of make_signoff_2's builds,
  and the engine views against flat timing.
- `make_signoff_2 <make_signoff_2.rst>`_: the second ``make signoff`` run,
  on the builds of engine_route_2 and top_route_7.
- `release_1 <release_1.rst>`_: the release runs of both levels on the
  builds of make_signoff_2.
- `engine_margins_1 <engine_margins_1.rst>`_: hold and slew margins of
  10 ps and 30% overflowed the engine's global route at the bank corners.
- `eco_route_1 <eco_route_1.rst>`_: first buffer ECO on a routed engine;
  hold buffers worked, ``repair_design`` found no slew pin.
- `top_eco_clock_1 <top_eco_clock_1.rst>`_: the top's clock ECO with a full
  reroute ended clean on top_route_7; hold improved, setup got worse.
- `top_grt_3 <top_grt_3.rst>`_: clock-gate clones cut by spread; the tree
  and global route of a development top, stopped in detailed route.
- `engine_route_3 <engine_route_3.rst>`_: straps at the two bank row ends
  far from a logic strap; static drop 0.371% / 0.404%, setup, hold and
  data slew met; clock slew at TT missed at 33 pins.
- `engine_route_4 <engine_route_4.rst>`_: the clock nets of that miss split
  on the routed database; clock slew met, register spread and hold lost;
  not used.
- `top_route_8 <top_route_8.rst>`_: the top on engine_route_3's views with
  the clock and buffer ECO stages; the clock ECO balanced to an outlying
  tap and left the top's registers 100 ps behind the engines'.
- `engine_route_5 <engine_route_5.rst>`_: the clock leaf buffers of that
  miss moved to their registers on the routed database; clock slew 49.1 ps
  at TT by a probe, but the buffer ECO's detailed route failed; not used.
- `top_route_9 <top_route_9.rst>`_: lockup latches beside the engine
  pins, leaves cut by spread, the clock ECO aimed at the engines'
  registers; stopped in the buffer ECO when the machine was stopped.
- `engine_route_6 <engine_route_6.rst>`_: the engine rebuilt from
  synthesis with the clock move and the full route of the buffer ECO;
  SIGNOFF PASS (setup +14.6 ps, hold +3.1 ps, clock slew 31.7 ps at TT).
- `top_route_10 <top_route_10.rst>`_: the top on engine_route_6's views
  with the whole flow of commit 7700609; causes traced: the clock's
  latency and a clock net out of the hub that detours around the router.
- `top_route_11 <top_route_11.rst>`_: top_route_10 again from the buffer
  ECO with the clock wires kept in its full route; hold at FF -6.5 ps
  (from -22.3), setup -25.6 ps.
- `engine_route_7 <engine_route_7.rst>`_: engine_route_6 again from its
  buffer ECO after the script's edit; the full route did not repeat
  (setup +4.7 ps against +14.6 ps), SIGNOFF PASS, recorded; the top's
  flow stayed on engine_route_6's views, its sign-off uses engine_route_7's.
- `top_route_12 <top_route_12.rst>`_: top_route_11 through the final ECO
  stages; engine pins within 32.8 ps, setup -5.1 ps, one slew pin,
  hierarchy spread 107.2 ps at SS (TT and FF pass), hold -19.0 ps and
  port skew 51.2 ps at FF from corner-dependent skew.
- `top_route_13 <top_route_13.rst>`_: top_route_11 through the final ECO
  stages with the FF port window and RVT delay buffers, in a copy of the
  build folder; a first fix run that split clock-gate enables read -52.0
  ps, the second -50.9 ps at one over-buffered endpoint; hold met; not
  signed off; a third fix run, of commit ec45508, was stopped before its
  route ended. In the next session the fix step of commit f721787 and
  the flavour swap stage of commit 7e12fb7 ran on the same clock step:
  sign-off's slack check passes every item there (timing checks only),
  and four slew pins stay from the fix step's slew splits.
- `top_route_14 <top_route_14.rst>`_: the build folder's top made again by
  make on engine_route_7's views from the clock ECO, through the same
  stages; hold met at every corner, clocks pass, setup -51.9 ps at one
  endpoint over-buffered for hold, two slew pins at 322.6 ps; recorded
  sign-off run.
- `top_route_15 <top_route_15.rst>`_: the build folder's top made again by
  make from placement on engine_route_7's views, since the placement and
  route stages now hash them.
- `handoff_3 <handoff_3.rst>`_: hand-off views of engine_route_7 and
  top_route_15, and the engine views against flat timing: 8 groups over
  the limit (18 in handoff_2), each one that flat timing meets with room.
- `top_route_16 <top_route_16.rst>`_: top_route_15's route taken again from
  the clock ECO stage with the hold patch stage; the top's recorded
  sign-off run ends in SIGNOFF PASS and every own check of the top passes.
- `ir_window_2 <ir_window_2.rst>`_: the 64-byte workload window on
  engine_route_7, and the drop maps drawn again from engine_route_7 and
  top_route_16.
- `handoff_4 <handoff_4.rst>`_: the same check on top_route_16: the same
  8 groups over the limit, each met in flat timing with room.
- `make_signoff_3 <make_signoff_3.rst>`_: ``make signoff`` in a fresh clone
  whose build folder held engine_route_7 and top_route_16: every stage
  kept, both levels SIGNOFF PASS, 21 of 21 steps passing.
- `handoff_5 <handoff_5.rst>`_: the cause of handoff_4's misses traced
  (write_timing_model leaves the derates out; the comparison's flat session
  took another port reference); the hand-off views now carry the derates
  in their setup and hold arcs, and the comparison passes.
- `make_signoff_4 <make_signoff_4.rst>`_: ``make signoff`` again in a
  fresh clone beside the locked limits, with the hand-off check: both
  levels SIGNOFF PASS, 22 of 22 steps passing; the design's sign-off.
- `repeat_top_1 <repeat_top_1.rst>`_: the top's hold patch stage made again
  gives the same database byte for byte; the flavour swap stage gives the
  same figures but six cells of another flavour.
- `handoff_6 <handoff_6.rst>`_: the hand-off views written again after the
  sessions' common loading became one procedure: the same views, the same
  comparison.
- `latency_behind_1 <latency_behind_1.rst>`_: a beat behind flagless beats
  had its first candidate in cycle 9; the engine bench's latency run now
  times it, and the mended select stage places it in cycle 6.
- `engine_route_8 <engine_route_8.rst>`_: the first mend's engine, with a
  held-result register, at -96.1 ps at global route (12 threads); stopped.
- `engine_route_9 <engine_route_9.rst>`_: the second mend's engine, with an
  OR over each buffer entry, further behind at global route; stopped.
- `engine_repeat_1 <engine_repeat_1.rst>`_: the signed-off RTL again through
  global route at 14 threads on a new machine, equal to engine_route_6.
- `engine_route_10 <engine_route_10.rst>`_: the third mend's engine, with a
  registered OR over each lane's flags: setup +17.9 ps, but sign-off fails
  on three stream inputs' hold at FF (-3.3 ps) and on the outline, which
  grew over its limit.
- `engine_route_11 <engine_route_11.rst>`_: the outline held at its limit
  moved the placement, and repair at global route began at -782 ps;
  stopped.
- `engine_route_12 <engine_route_12.rst>`_: engine_route_10 again with the
  ECO stages' 10 ps hold aim; repeats its route exactly, and its recorded
  sign-off ends in SIGNOFF OPEN (setup +20.1 ps, hold +3.0 ps at FF), with
  the die area the one open item.
- `engine_route_13 <engine_route_13.rst>`_: the mended engine at the
  outline fixed at RTL freeze: repair at global route began at -753.4 ps
  on long nets left on M2 and M3; stopped. The global route's layer
  assignment by resistance read -24.6 ps on the same tree.
- `engine_route_14 <engine_route_14.rst>`_: engine_route_13's tree taken
  again with the global route's layers assigned by resistance: met at
  global route (+11.3 ps), routed clean, and its recorded sign-off ends in
  SIGNOFF PASS (setup +3.8 ps at SS, hold +7.0 ps at FF, 30,423 um2).
- `top_route_17 <top_route_17.rst>`_: the top on engine_route_14's views,
  from synthesis at twelve threads, through its final stage: hold -0.5 ps at FF in the flow's report; not signed off.
- `top_route_18 <top_route_18.rst>`_: top_route_17 from its hold patch
  stage, which now swaps a path's cells one flavour slower where no buffer
  fits: hold at FF from -1.0 to +2.1 ps; its recorded sign-off ends in
  SIGNOFF PASS, and the own skew check fails at one gate's port registers
  (+41.2 ps from the mean at FF, limit 40).
- `make_signoff_5 <make_signoff_5.rst>`_: ``make signoff`` in the kept
  build folder on engine_route_14 and top_route_18: both levels SIGNOFF
  PASS, 21 of 22 steps passing (``skew_top`` fails).
- `top_route_19 <top_route_19.rst>`_: top_route_18 from its hold patch
  stage, which now also takes a delay buffer out in front of the clock
  gate whose port registers lay +41.2 ps from the mean at FF and speeds
  the inputs that lose setup: its recorded sign-off ends in SIGNOFF PASS
  (hold +3.5 ps at FF) and every own check passes (port registers within
  38.0 ps of the mean).
- `make_signoff_6 <make_signoff_6.rst>`_: ``make signoff`` in the kept
  build folder on engine_route_14 and top_route_19: both levels SIGNOFF
  PASS, 22 of 22 steps passing; the design's sign-off at the mended RTL.
- `engine_route_15 <engine_route_15.rst>`_: the engine rebuilt by
  ``make signoff`` from synthesis in an empty build folder on a new
  machine (make_signoff_7): equal to engine_route_14 up to the buffer
  ECO's detailed route, then setup +12.1 ps and hold +6.1 ps; its sign-off
  run ends in SIGNOFF PASS and every own check of the engine passes.
- `make_signoff_7 <make_signoff_7.rst>`_: ``make signoff`` from synthesis
  in an empty build folder, 20 of 22 steps passing: engine_route_15
  SIGNOFF PASS; its top, top_route_20 on engine_route_15's views, SIGNOFF
  FAIL on hold -1.8 ps at FF at one endpoint, which flat timing also reads.

# Emmonsite-PFE

Emmonsite-PFE is the literal prefilter of an 800 Gb/s intrusion-prevention
chip, in ASAP7 at 1.0 GHz. Eight copies of one hardened engine partition,
`pfe_engine`, each hash every 4-byte window of one 100 Gb/s payload stream,
look the hashes up in sixteen bitmap banks and run a shift-AND automaton
that flags candidate signature hits. The top level, `pfe_top`, distributes
the streams, broadcasts configuration packets and merges the candidates
into one port. Each engine holds 16 `fakeram_256x64` banks and one
`fakeram_256x128` context macro, 136 macros in all.

![Routed engine, banks in two rows around the convergence strip, pins on the south edge](runs/engine_routed.png)

The design is **not signed off**. The engine is routed and its full
`signoff` run (recorded in `runs/signoff.csv`) passes 26 checks, timing,
clocks, routing, DRC and LVS among them, and fails its static IR drop and
data slew limits. The top is routed with no violation and has a GDS, but
misses setup by 298 ps and hold by 160 ps at its final report. Its first
full `signoff` run had not ended when this pass stopped, so it is not
recorded: of the checks that had ended, routing, LVS, grid, placement,
power, bench, coverage, gatesim, mutants, constraints and exceptions
passed, and slack, clocks, electrical, equiv, rtl and ir (5.0% against
2.0%) failed (listed in `signoff/pending`).

RTL freeze is declared at commit 142c092, the last change to `rtl/`. After
it, an RTL change needs a report, a review finding or a failing test as
its reason.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Engine setup slack, SS 0.63 V 100 C, 5% OCV | >= 0 ps | +3.1 ps routed and extracted, after the ECO stage | engine_cts_3, signoff of the routed engine | 438f736 |
| Engine hold slack, SS and FF | >= 0 ps | +15.1 / +2.5 ps routed and extracted | engine_cts_3 | 438f736 |
| Top setup and hold slack, SS and FF | >= 0 ps | setup -298.4 ps (SS), hold -160.2 ps (FF) at the final report, top registers only (open) | top_route_1 | 40ac1e4 |
| Engine throughput, 64-byte segments | >= 100 Gb/s | 102.4 Gb/s | bench_1 | 480171a |
| Top throughput, eight ports | >= 800 Gb/s | 819.2 Gb/s | bench_1 | 480171a |
| Stream beat to first candidate | <= 8 cycles | 6 cycles | bench_1 | 480171a |
| Engine utilization | 53% | 53.0% placed, 54.9% routed | engine_cts_3 | 438f736 |
| SLVT share of cells | <= 28% | 10.2% in the placed engine, 8.9% over the placed design | engine_placement_1, top_placement_2 | 142c092 |
| Top channels | <= 12 um | 10 um, 12 um spine, by floorplan | top_placement_1 | a37a49e |
| Engine clock skew | <= 80 ps | 104.6 ps SS, 74.6 ps FF routed (open) | engine_cts_3 | 438f736 |
| Hierarchy clock skew | <= 100 ps | 261.9 ps at SS at the top's final report (open) | top_route_1 | 40ac1e4 |
| Engine static IR drop at virus load | <= 0.4% | 0.786% VDD, 0.800% VSS (open) | engine_route_1, engine_grid_1 | 438f736 |
| Top static IR drop | <= 2.0% | 5.02% VDD, 5.09% VSS in the routed top's signoff check, not recorded (open) | top_route_1 | 40ac1e4 |
| Engine cells | plan 27,000 | 20,042 synthesized at `GROUPS` = 8 | engine_placement_1 | a37a49e |
| Line and branch coverage | >= 90% | engine 99.4% / 98.6%, top 100% / 99.4%; in CI | bench_1 | 95e9599 |

Figures from placement use ideal clocks and estimated wires, so they are
estimates. Routed engine figures come from `signoff` runs of the routed
engine of engine_cts_3 (SIGNOFF FAIL: electrical and ir, lines in
`runs/signoff_pfe_engine.txt`). Runs are
described in [runs/](runs/runs.rst).

## What is closed and what is open

Closed: the specification, interface guide and review table; the Python
reference model and its directed cases; full-size RTL of both levels,
frozen; both benches pass every run on the RTL, with coverage above its
bar in CI and the mutants caught; scan stitched at both levels (the top's
chains run through the engines with lockup latches, and its shift
simulation passes on the placed top); the engine routed with no violation,
with its GDS and hand-off views (`make engine-views`: LEF abstract with the
M6 bands open, Liberty at each corner from its own session, netlist, SPEF,
SDC); a flavour-swap ECO stage on the routed engine; the top's flow from
placement through detailed routing; the own checks of the final layouts
(flat timing, clock arrival, utilization, channels, M6 bands, reset on the
netlists, SLVT share), each shown failing on a planted fault.

Open:

- The engine's static drop is twice its 0.4% share. A stronger grid met it
  in an estimate but overflowed global routing (engine_grid_1).
- 72 data pins of the engine are over the 320 ps slew limit at SS.
- The engine's register skew is 104.6 ps against 80 ps (engine_cts_3).
- The top's timing (setup -298 ps, hold -160 ps, 262 ps of clock spread
  across the hierarchy, 30,486 buffers), flat timing and its full
  `signoff` run. `runs/signoff.csv` holds the engine's run only.
- The top's IR drop with the engines' current (top_ir_grid_1), and the
  second IR window of review finding R11.

Open items stand in `signoff/pending`. `make signoff` builds both levels,
runs `signoff` at each with `--record` and then the own checks; it has not
been run to its end yet.

## Tools

The project needs the `signoff` command (version 1.6d), which is the
project's sign-off, together with OpenROAD-flow-scripts, OpenROAD, Yosys
with its built-in slang front end, Verilator, Icarus Verilog and Python 3.
Only a run that ends in SIGNOFF PASS is signed off.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-test, the four-state reset check,
`signoff run --only lock,design,bench,coverage,mutants` at both levels beside the
engine flow through placement, the placement, supply, floorplan and scan
checks of the placed engine, the top's synthesis on the engine abstract,
and `signoff run --early` at both levels, and ends with a line
`N passed, N failed`. It took 15 to 17 minutes on this machine.

Other targets: `make bench`, `make mutants`, `make cases`, `make
engine-place engine-timing engine-picture`, `make top-synth top-floorplan
top-place top-ir-grid`. Results go to `build/`, which is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface guide, design review, integration notes |
| `rtl/` | SystemVerilog of the engine (`rtl/engine`), the top (`rtl/top`) and shared wrappers |
| `tb/` | engine and top benches, memory models, the bench's model package |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | directed engine cases written by the model |
| `constraints/` | SDC of each level, both modes |
| `flow/` | OpenROAD-flow-scripts settings, hooks and floorplan generators |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `runs/` | runs table, run records and pictures |

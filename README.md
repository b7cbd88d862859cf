# Emmonsite-PFE

Emmonsite-PFE is the literal prefilter of an 800 Gb/s intrusion-prevention
chip, in ASAP7 at 1.0 GHz. Eight copies of one hardened engine partition,
`pfe_engine`, each hash every 4-byte window of one 100 Gb/s payload stream,
look the hashes up in sixteen bitmap banks and run a shift-AND automaton
that flags candidate signature hits. The top level, `pfe_top`, distributes
the streams, broadcasts configuration packets and merges the candidates
into one port. Each engine holds 16 `fakeram_256x64` banks and one
`fakeram_256x128` context macro, 136 macros in all.

![Placed engine, banks in two rows around the convergence strip, pins on the south edge](runs/engine_placed.png)

The design is **not signed off**. Neither level is routed, and no full
`signoff` run has been made yet.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Engine setup slack, SS 0.63 V 100 C, 5% OCV | >= 0 ps | +116.6 ps after placement, ideal clocks (estimate) | engine_placement_1 | a37a49e |
| Top setup slack, same corner | >= 0 ps | +84.6 ps after placement, ideal clocks (estimate) | top_placement_2 | 142c092 |
| Hold at SS and FF | >= 0 ps | engine +11.6 / +4.3 ps at global route (estimate); top not measured | engine_cts_2 | 7820ce6 |
| Engine throughput, 64-byte segments | >= 100 Gb/s | 102.4 Gb/s | bench_1 | 480171a |
| Top throughput, eight ports | >= 800 Gb/s | 819.2 Gb/s | bench_1 | 480171a |
| Stream beat to first candidate | <= 8 cycles | 6 cycles | bench_1 | 480171a |
| Engine utilization | 53% | 53.0% placed | engine_placement_1 | a37a49e |
| SLVT share of cells | <= 28% | 10.2% in the placed engine, 8.9% over the placed design | engine_placement_1, top_placement_2 | 142c092 |
| Top channels | <= 12 um | 10 um, 12 um spine, by floorplan | top_placement_1 | a37a49e |
| Clock skew, engine and hierarchy | <= 80 ps, <= 100 ps | engine 72.0 ps after the tree, 181.5 ps after global route (open); hierarchy not measured | engine_cts_2 | 7820ce6 |
| Static IR drop at 1.25 times virus power | <= 3% per rail | top grid alone 0.82% / 0.93% with spread engine current, 3.80% / 3.85% with lumped current (open); engine not measured | top_ir_grid_1 | a37a49e |
| Engine cells | plan 27,000 | 20,042 synthesized at `GROUPS` = 8 | engine_placement_1 | a37a49e |
| Line and branch coverage | >= 90% | engine 99.4% / 98.6%, top 100% / 99.4% | bench_1 | 480171a |

Figures from placement use ideal clocks, estimated wires and the macros'
typical-only timing, so they are estimates. Runs are described in
[runs/](runs/runs.rst).

## What is closed and what is open

Closed: the specification, interface guide and review table; the Python
reference model and its directed cases; full-size RTL of both levels; both
benches pass every run on the RTL, with coverage above its bar and the
engine's mutants all caught; the scan shift simulation of the placed
engine, the four-state reset check of both levels, the SLVT count and the
placed-database check, each also shown failing on a broken input; both levels are placed at the slow corner with positive slack,
the top with the engines as macros.

Open:

- The top's static drop reads 3.8% per rail when each engine's current is
  lumped on its pins, against a share of 2.0% (top_ir_grid_1).
- The engine's clock skew rises from 72 ps after the tree to 181.5 ps at
  global route, because leaf clock nets route on M2 and M3
  (engine_cts_2). Detailed routing was stopped with 15 violations.
- Routing of the top, GDS, hand-off views, scan stitching at the top,
  flat timing, the skew script and the full `signoff` runs.

Open items of the project's own checks stand in `signoff/pending`.

## Tools

The project needs the `signoff` command (version 1.6d), which is the
project's sign-off, together with OpenROAD-flow-scripts, OpenROAD, Yosys
with its built-in slang front end, Verilator, Icarus Verilog and Python 3.
Only a run that ends in SIGNOFF PASS is signed off.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-test, the four-state reset check,
`signoff run --only lock,design,bench,mutants` at both levels beside the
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

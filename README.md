# Emmonsite-PFE

Emmonsite-PFE is the literal prefilter of an 800 Gb/s intrusion-prevention
chip, in ASAP7 at 1.0 GHz. Eight copies of one hardened engine partition,
`pfe_engine`, each hash every 4-byte window of one 100 Gb/s payload stream,
look the hashes up in sixteen bitmap banks and run a shift-AND automaton
that flags candidate signature hits. The top level, `pfe_top`, distributes
the streams, broadcasts configuration packets and merges the candidates
into one port. Each engine holds 16 `fakeram_256x64` banks and one
`fakeram_256x128` context macro, 136 macros in all.

![Routed top (top_route_19), eight engines around the spine, top logic in the strips and channels](runs/top_routed.png)

At its current RTL the design is signed off at both levels.
`make signoff SIGNOFF_JOBS=14` in the kept build folder, from the
checkout at commit 8091ffa (make_signoff_6, runs/make_signoff_6.rst),
ends both sign-off runs in **SIGNOFF PASS** and passes all 22 of its
steps, every own check among them:

- engine_route_14, the engine of the RTL of commit 02bce9f at the outline
  fixed at RTL freeze (245.484 x 123.93 um, 30,423 um2): 28 checks pass,
  DRC and LVS among them; setup +3.8 ps at SS, hold +7.0 ps at FF, static
  drop 0.39% (runs/engine_route_14.rst, runs/signoff_pfe_engine.txt).
  `runs/engine_routed.png` is its picture.
- top_route_19, the top on engine_route_14's views: 29 checks pass, DRC
  and LVS among them; setup met in both modes at every corner, hold +13.3
  / +11.2 / +3.5 ps at SS / TT / FF, port skew 39.2 ps (limit 50), static
  drop 1.13% (limit 1.8%) (runs/top_route_19.rst,
  runs/signoff_pfe_top.txt). `runs/top_routed.png` is its picture.

Those two layouts were made stage by stage in one kept build folder, not
by one `make` from an empty one: engine_route_14 from engine_route_13's
placement and tree, top_route_19 from top_route_17's stages through the
flavour swaps (see the open items below). The machine that held that
folder has since been replaced, so the signed-off databases are gone and
only their records remain here. On the new machine, `make signoff` from
an empty build folder (make_signoff_7) rebuilt an engine that is signed
off and a top that misses hold at FF by 1.8 ps at one endpoint (see the
open items).

The RTL before commit db4f7a6 placed a beat's first candidate in cycle 9
(limit 8) when the beat followed the last record of a busy beat behind
beats that flag nothing. The RTL of commit 02bce9f places it in cycle 6
(runs/latency_behind_1.rst), and engine_route_14 and top_route_19 are of
that RTL. The layouts signed off before the mend, engine_route_7 and
top_route_16 (make_signoff_4 on commit 76004b3, runs/make_signoff_4.rst),
are superseded; the table below names them only where a figure was not
measured again.

The earlier `make signoff` runs, make_signoff_1 and make_signoff_2, ran on
older builds and did not pass (runs/make_signoff_2.rst). The rows of the
table below that no later run measured keep make_signoff_2's figures.

RTL freeze is declared at commit 142c092. After it, an RTL change needs a
report, a review finding or a failing test as its reason. Commits db4f7a6,
e104711 and 02bce9f change the engine's select stage, with the latency miss
above as their reason. The first two met the benches but lost the engine's
timing at global route (engine_route_8 and engine_route_9), and 02bce9f is
the last change to `rtl/`.

## Targets and results

Figures come from the run and commit that each row names: engine rows from
engine_route_14's recorded sign-off run and own checks (mended RTL; the
same figures again in make_signoff_6) or, where a row says so, from
engine_route_7's; top rows from make_signoff_6 on top_route_19 (its
recorded top sign-off run and own checks, from the checkout at commit
8091ffa); and otherwise from make_signoff_2 on the builds of commit
82f227a (the South port's output delay, the macros as placed). Times are
at SS (0.63 V, 100 C) with 5% OCV unless a corner is given.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Engine setup slack, SS | >= 0 ps | +3.8 ps (engine_route_12 at the larger outline +20.1 ps; the superseded engine_route_7 +4.7 ps) | engine_route_14 recorded sign-off, again in make_signoff_6 | b916ab0, 8091ffa |
| Engine hold slack, FF | >= 0 ps | +7.0 ps (engine_route_10 -3.3 ps, a miss mended by the ECO stages' 10 ps aim; engine_route_7 +3.1 ps) | engine_route_14 recorded sign-off, again in make_signoff_6 | b916ab0, 8091ffa |
| Top setup slack, SS | >= 0 ps | met in func and shift at SS, TT and FF (the worst, 0.0 ps at SS, a scan lockup latch that borrows time; top_route_14: -51.9 ps at north port 2's `out_data[140]`) | make_signoff_6 top sign-off (top_route_19) | 8091ffa |
| Top hold slack, SS / TT / FF | >= 0 ps | +13.3 / +11.2 / +3.5 ps, the worst into north port 0's `out_data[56]` (top_route_17: -1.0 ps at FF in sign-off's timing; top_route_18: +2.1 ps) | make_signoff_6 top sign-off (top_route_19) | 8091ffa |
| Flat setup / hold across the hierarchy | >= 0 ps | setup met at SS, TT and FF in func and shift; hold +13.3 / +11.2 / +3.5 ps at SS / TT / FF (make_signoff_2: -167.2 ps and -49.8 ps) | make_signoff_6, `make final-timing` | 8091ffa |
| North stream ports, input delay | 500 ps | constrained and met (top_route_14: `st_slot[23]` into north port 2's `out_data[140]` missed by 51.9 ps) | make_signoff_6 top sign-off (top_route_19) | 8091ffa |
| South candidate port, output delay | 450 ps | met, worst output path +26.4 ps; in make_signoff_6 the top's timing, whose items include every output, passes | top_route_7, make_signoff_6 | 82f227a, 8091ffa |
| Stream beat to first candidate | <= 8 cycles | 6 cycles at the engine's ports in every timed case, a beat behind flagless beats included (the RTL before commit db4f7a6: 9 cycles) | engine bench, latency run (latency_behind_1); the layouts of make_signoff_6 are of this RTL, and their gate-level runs pass | 02bce9f, 4043851 |
| Match vector update | one cycle, beat to beat | by construction (no register inside the loop); the back-to-back and workload runs check every beat's candidates against the model | bench runs of make_signoff_6 | 8091ffa |
| SLVT share of cells | <= 28% | engine 7.0% of 24,985 cells; top 0.2% of 40,025; whole design 5.8% of 239,905 | make_signoff_6 (`make final-vt-engine final-vt-top final-vt-design`) | 8091ffa |
| Engine utilization | 53% | 54.98% routed (`make final-utilization`, within its 52.5% to 55.5% band) | engine_route_14, make_signoff_6 | 8091ffa |
| Top channels | <= 12 um | 13 channels, the widest 12.000 um (the spine) | top_route_19, make_signoff_6 (`make final-channels`) | 8091ffa |
| Clock skew within the engine | <= 80 ps | 59.5 / 47.3 / 41.5 ps at SS / TT / FF; port registers within 25.9 ps of the mean at SS | engine_route_14, make_signoff_6 (`make final-skew-engine`) | 8091ffa |
| Clock skew across the hierarchy | <= 100 ps | 88.3 / 73.1 / 74.9 ps at SS / TT / FF (top_route_16: 95.0 ps at SS; make_signoff_2: 189.0 ps) | make_signoff_6 (`make final-skew-top`) | 8091ffa |
| Top port registers from the mean | <= 50 ps (sign-off), 40 ps (own) | sign-off: 39.2 ps at FF (the clocks check's port skew item); own check: -37.4 / +22.8 / +38.0 ps at SS / TT / FF (top_route_18: +41.2 ps at FF, a miss) | make_signoff_6 top sign-off and `make final-skew-top` | 8091ffa |
| Clock slew at TT | <= 60 ps | engine 43.4 ps; top 36.2 ps; no pin over | make_signoff_6 sign-off runs | 8091ffa |
| Static IR drop, engine, virus load | <= 0.6% | 0.37% VDD, 0.39% VSS (2.72 mV, the worse rail); 64-byte window 0.450% VDD / 0.449% VSS (`make final-ir-window`) | make_signoff_6 engine sign-off and own check | 8091ffa |
| Static IR drop, top, all engines at virus load | <= 1.8% | 1.10% VDD, 1.13% VSS | make_signoff_6 top sign-off | 8091ffa |
| Static IR drop, assembled, 1.25 times the virus load | <= 3% | 1.379% VDD (9.65 mV), 1.407% VSS (9.85 mV) | make_signoff_6, `make final-ir-assembled` | 8091ffa |
| Power at TT, virus load | no limit set | engine 84.7 mW; top 716.2 mW, each engine counted at its own run's figure | make_signoff_6 sign-off runs | 8091ffa |
| Throughput | >= 100 Gb/s an engine, 800 Gb/s in all | 102.4 Gb/s an engine, 819.2 Gb/s at the top | make_signoff_6 bench runs | 8091ffa |
| Cells | plan 27,000 an engine, 14,000 top | engine 24,985 routed (20,254 synthesized), top 40,025 routed (19,463 synthesized) | make_signoff_6 sign-off runs | 8091ffa |
| Macros as placed | 136 | 136 (17 in each of the 8 engines) | top_route_7 | 82f227a |
| Die area | engine <= 30,425 um2, top <= 295,760 um2 | engine 30,423 um2 (at the outline fixed at RTL freeze; engine_route_12: 30,490 um2, a miss); top 288,798 um2 | make_signoff_6 sign-off runs (goals check) | 8091ffa |
| Coverage, line / branch | >= 90% | engine 99.4% / 98.6% (make_signoff_2), top 100% / 100%; mutants caught: engine 30 of 30, top 30 of 30 (control 19 of 20, mutant 92 surviving); the coverage and mutants checks pass at both levels | make_signoff_2, make_signoff_6 | 82f227a, 8091ffa |

Figures that rest on the SRAM macros' typical-only timing (with a 10%
derate) or on their abstract power are estimates. Sign-off counts each
macro at its Liberty clock-pin energy plus the specification's SRAM
figure, about 75 mW an engine against the specification's 24.8 mW, so the
IR figures err on the safe side (`doc/power_grid.rst`). The check lines of
the last recorded sign-off runs are in `runs/signoff_pfe_engine.txt`
(engine_route_14) and `runs/signoff_pfe_top.txt` (top_route_19, in
make_signoff_6); earlier recorded runs are in the history of those files,
and earlier limited top runs in `runs/signoff_pfe_top_route_*.txt`. The
recorded figures are in `runs/signoff.csv` (make_signoff_6's runs). Runs
are described in [runs/](runs/runs.rst); the static drop maps of each
rail are `runs/ir_*_VDD.png` and `runs/ir_*_VSS.png` (`make ir-maps
ir-maps-copy`): the engine's and its 64-byte window's from
engine_route_15 (the engine maps' commands of `make ir-maps`, run by hand
while the top of make_signoff_7 was not yet built), the top's and the
assembled ones from top_route_16 (with engine_route_7), of the layouts
before the mend; no map of top_route_19 is committed. Each names its run in its title.

## What is closed and what is open

Closed: the specification, interface guide, review table, power grid
document and integration notes; the Python reference model and its
directed cases; full-size RTL of both levels, frozen at 142c092 and
changed since only in the engine's select stage, for the latency miss;
both benches pass every run on the RTL of 02bce9f, with coverage above its
bar and the mutant bars met (engine 30 of 30, top 30 of 30 and 19 of 20
in control logic, where mutant 92 survives, a match-stage clock gate
enable stuck at 1, which only saves power and which no port can show,
runs/mutant_survivor_92.rst, a reading of the RTL and not a proof); the
top bench asserts the premise of the flow's multicycle path on `scan_en`
(`make check-demo-scan-en` shows it failing); both reset tests reset at
every distance from a flagged beat, the engine's from random register
values; the latency test of a beat behind flagless beats, which fails on
the RTL before the mend (runs/latency_behind_1.rst). On the layouts of
the mended RTL, engine_route_14 and top_route_19: both recorded sign-off
runs in SIGNOFF PASS (timing at every corner in both modes, slew, clocks,
DRC, LVS, IR, equivalence, benches on RTL and netlists, coverage,
mutants, gate-level simulation), and every own check of
`make signoff` passing on them in make_signoff_6 (flat timing, the clock
skew of both levels, utilization, channels, M6 bands, VT share, reset on
RTL and both netlists, scan shift through every chain of both netlists,
the 64-byte window's drop, the assembled drop, and the hand-off views
against flat timing). On the layouts before the mend (RTL of 76004b3),
and not run again since: the gate-level scan test, which failed in
top_route_5 because the bench left shift on an unflushed pattern
(runs/gatesim_scan_trace_1.rst), and March BIST on the final netlists,
with the top's fault in one engine only (runs/bist_final_netlist_1.rst).
The hand-off views of both levels with their manifest (`make handoff`)
carry in their setup and hold arcs the derates that `write_timing_model`
leaves out; runs/handoff_5.rst records the comparison's figures at all
112 engine boundary groups on the layouts before the mend, and
make_signoff_6 passed it again without recording them. The own checks of
the final layouts were each shown failing on a planted fault.

Open, and measured by no check of the project unless one is named:

- No `make signoff` has built the signed-off layouts from an empty build
  folder. engine_route_14 was made in the kept build folder from
  engine_route_13's floorplan and global route, and top_route_19 from
  top_route_17's stages through the flavour swaps; each stage's inputs,
  hashed by content, matched commit 8091ffa when make_signoff_6 kept them.
  The machine that held that folder was replaced after make_signoff_6, so
  the signed-off databases are no longer at hand. On the new machine,
  `make signoff` in a fresh clone and an empty build folder (make_signoff_7,
  runs/make_signoff_7.rst) rebuilt the engine from synthesis as
  engine_route_15, whose sign-off run ends in SIGNOFF PASS (setup +12.1 ps,
  hold +6.1 ps) with every own check of the engine passing
  (runs/engine_route_15.rst). Its top, top_route_20 on
  engine_route_15's views, routed clean, and its sign-off run ends in
  **SIGNOFF FAIL**: 27 checks pass, DRC and LVS among them, and slack
  fails on hold at FF, -1.8 ps at one endpoint (`st_data[56]` into north
  port 0's `out_data[56]`, the path that set top_route_19's +3.5 ps),
  where the hold patch stage found no setup room for a buffer. So a
  rebuild from committed files does not yet give a top that is signed
  off; `signoff/pending` lists the miss (runs/make_signoff_7.rst). Of that
  run's 22 steps, 20 pass; flat timing fails on the same endpoint (-1.8 ps
  at FF), and every other own check passes on the rebuilt layouts.
- The engine's buffer ECO does not repeat exactly at a fixed thread
  count (engine_route_7 against engine_route_6), so a rebuild from
  committed files gives an equally routed but different engine, and the
  top's stages on its views need not end where top_route_19 did. At the
  top, the hold patch stage made again from the same input gives the same
  database byte for byte, and the flavour swap stage the same figures but
  six cells of the other flavour (runs/repeat_top_1.rst; cause not
  traced); the stages before it were not tried.
- Hold at FF is +3.5 ps at the top, in sign-off and in flat timing, less
  than the 4 to 6 ps that a block can lose in flat timing against its own
  run. Four endpoints of north port 0's `out_data` (+2.9 to +4.5 ps at FF)
  stay under the hold patch stage's 5 ps target with no cell left to
  swap (runs/top_route_19.rst).
- The engine's timing at global route turned on small changes of its
  placement: engine_route_8, 9, 11 and 13 ended or were stopped in the
  global route's repair at -96.1, -205.9, -624.9 and -753.4 ps, while
  engine_route_6 and 10 read -20.8 and +10.5 ps there. In engine_route_13
  the cause was long nets that the stock layer assignment left on M2 and
  M3 (runs/engine_route_13.rst); engine_route_8, 9 and 11 were not probed.
- The top's sign-off run times the engines by the flow's engine views,
  whose setup and hold arcs lack the derates (sign-off reads a hardened
  block's Liberty as given and does not time it flat). Flat timing of
  both netlists (`make final-timing`, part of `make signoff`) meets setup
  and hold at every corner in both modes. The hand-off views carry the
  derates; the flow's do not, since the top's stages were built on them.
- A view's setup and hold arcs are one figure each, written with the input
  driven by a `BUFx4`. On the layouts before the mend, the top drove each
  engine's `rst_n` with 128 to 133 ps of slew at SS, and there the views
  read up to 31.4 ps more setup slack than flat timing, against the
  comparison's limit of 32.5 ps (handoff_5).
- The top's global route keeps 3,664 overflows, 2,757 of them on M6
  (top_route_17's route, which top_route_19 keeps; 4,006 and 3,151 in
  top_route_20); in top_route_10 97%
  of them lay at the router in the spine's centre, where the eight ports'
  beats converge (runs/top_grt_2.rst). The detailed routes end with no
  violation.
- The final fix stage's route of every net moves hold at FF by up to
  about 24 ps after its buffers are placed (top_route_15: +12.0 to -12.4
  ps, top_route_16: +12.0 to -9.6 ps). Whether the data wires or the kept
  clock wires, which the router also moves, make that change was not
  traced; the hold patch stage mends what is left at the cost of a second
  detailed route.
- The top's and the assembled static drop maps committed under `runs/`
  are of the layouts before the mend.

## Release 1.0

Release 1.0 is commit 82f227a with the builds of make_signoff_2
(engine_route_2 and top_route_7). Commits after 110ddac change the flow
(engine grid and margins, the ECO stages, the top's clock-gate clones and
scan stitch), so the landed commit no longer rebuilds release 1.0, and
the table above mixes its figures with those of engine_route_6 and
top_route_10, each row naming its run. Release 1.0 is **not signed off**:
neither of its runs ends in SIGNOFF PASS. What passed on it: every check
except those that make_signoff_2 lists as open, among them DRC, LVS,
equivalence, routing, the benches on RTL and netlists, coverage, mutants,
the top's static drop and the assembled drop. The release runs on that
build (runs/release_1.rst):

- `signoff run signoff/pfe_engine.toml --release`: SIGNOFF FAIL, 25
  checks passing, ir, slack and electrical failing, since a release
  allows nothing open.
- `signoff run signoff/pfe_top.toml --release`: SIGNOFF FAIL, 24 checks
  passing, slack, clocks, electrical and levels failing, and record too,
  because the checkout's runs table still held top_route_5's figures when
  the run compared them.

## Tools

The project needs the `signoff` command (version 1.6d), which is the
project's sign-off, together with OpenROAD-flow-scripts, OpenROAD, Yosys
with its built-in slang front end, Verilator, Icarus Verilog, KLayout's
Python module and Python 3. Only a run that ends in SIGNOFF PASS is signed
off.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-test, the four-state reset check,
`signoff run --only lock,design,bench,coverage,mutants` at both levels beside the
engine flow through placement, the placement, supply, floorplan and scan
checks of the placed engine, the top's synthesis on the engine abstract,
and `signoff run --early` at both levels, and ends with a line
`N passed, N failed`. It took 15 to 17 minutes on this machine, 21
minutes on four cores for commit ed256de, 22 minutes in a fresh clone
with an empty HOME for commit 5c04528, 23 minutes on seven cores in a
fresh clone with an empty HOME for commit 9187f86, and 21 minutes on
seven cores in a fresh clone with an empty HOME for commit f4469b8, and
22 minutes on seven cores in a fresh clone with an empty HOME for commit
76004b3, and 17 minutes in a fresh clone with an empty HOME for commits
7013e1d, 55cee0b and 724d873, and 24 minutes in a fresh clone with an
empty HOME for commit abb1c98, at low priority beside the top's layout
run, and 24 and 19 minutes in a fresh clone with an empty HOME for
commits 5b12239 and a922097, and 16 minutes in a fresh clone with an
empty HOME for commit 7af67c2 on the new machine, at low priority beside
the engine's layout run (11 passed, 0 failed each time).

`make signoff` rebuilds both levels to GDS, ECO stages included, runs both
sign-off runs, every own check of the final layouts, the hand-off views
and their comparison with flat timing, and prints a summary of every step
(1 h 25 min at `SIGNOFF_JOBS=14` in make_signoff_6, once the layouts are built; a
rebuild from synthesis adds many hours, 2 h 10 min for the engine alone at
`SIGNOFF_JOBS=14` in engine_route_10). `make handoff` builds the
hand-off views of both levels (GDS, LEF, Liberty per corner with the
derates in its setup and hold arcs, netlist, SPEF per corner, SDC per
mode) with a manifest into `build/handoff`, and `make handoff-check`
compares the top timed on the engine's hand-off views with flat timing. Other
targets: `make bench`, `make mutants`, `make cases`, `make engine-views`,
`make top-synth top-floorplan top-place top-cts top-route top-eco-clock top-eco-route top-eco
top-eco-final-clock top-eco-final top-eco-swap top-eco-patch top-final top-ir-grid`, and `make final-checks final-ir-window
final-ir-assembled ir-maps` on the final layouts and their sign-off runs.
Each stage is redone when the content of its inputs changes, wherever the
checkout stands. Results go to `build/`, which is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface guide, design review, power grid, integration notes |
| `rtl/` | SystemVerilog of the engine (`rtl/engine`), the top (`rtl/top`) and shared wrappers |
| `tb/` | engine and top benches, memory models, the bench's model package |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | directed engine cases written by the model |
| `tests/` | the own checks' demonstrations on planted faults |
| `constraints/` | SDC of each level, both modes |
| `flow/` | OpenROAD-flow-scripts settings, hooks, floorplan generators and hand-off scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `runs/` | runs table, run records and pictures |

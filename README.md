# Emmonsite-PFE

Emmonsite-PFE is the literal prefilter of an 800 Gb/s intrusion-prevention
chip, in ASAP7 at 1.0 GHz. Eight copies of one hardened engine partition,
`pfe_engine`, each hash every 4-byte window of one 100 Gb/s payload stream,
look the hashes up in sixteen bitmap banks and run a shift-AND automaton
that flags candidate signature hits. The top level, `pfe_top`, distributes
the streams, broadcasts configuration packets and merges the candidates
into one port. Each engine holds 16 `fakeram_256x64` banks and one
`fakeram_256x128` context macro, 136 macros in all.

![Routed top (top_route_16), eight engines around the spine, top logic in the strips and channels](runs/top_routed.png)

At its current RTL the design is signed off at both levels, and one own
check of the top fails. `make signoff SIGNOFF_JOBS=14` in the kept build
folder from commit 5b12239 (make_signoff_5, runs/make_signoff_5.rst) ends
both sign-off runs in **SIGNOFF PASS** and passes 21 of its 22 steps:

- engine_route_14, the engine of the RTL of commit 02bce9f at the outline
  fixed at RTL freeze (245.484 x 123.93 um, 30,423 um2): 28 checks pass,
  DRC and LVS among them; setup +3.8 ps at SS, hold +7.0 ps at FF, static
  drop 0.39% (runs/engine_route_14.rst, runs/signoff_pfe_engine.txt).
  `runs/engine_routed.png` is its picture. It was built in the kept build
  folder from engine_route_13's placement and tree at 14 threads.
- top_route_18, the top on engine_route_14's views (top_route_17 taken
  again from its hold patch stage, which now swaps a path's cells one
  flavour slower where no hold buffer fits its setup room): 29 checks
  pass, DRC and LVS among them; setup met, hold +2.1 ps at FF, static
  drop 1.13% (runs/top_route_18.rst). `runs/top_routed.png` is its
  picture.
- The failing step is the own clock skew check of the top: six port
  registers of north port 0 behind one clock gate lie +41.2 ps from the
  top's mean register arrival at FF, over the specification's 40 ps
  (sign-off's port skew check reads 42.4 ps against its 50 ps and
  passes). The hold patch stage of commit 8091ffa takes a clock delay
  buffer out in front of that gate; no run of it is recorded here yet.

The RTL before commit db4f7a6 placed a beat's first candidate in cycle 9
(limit 8) when the beat followed the last record of a busy beat behind
beats that flag nothing; the RTL of commit 02bce9f places it in cycle 6
(runs/latency_behind_1.rst), and engine_route_14 and top_route_18 are of
that RTL. The layouts signed off before it, engine_route_7 and
top_route_16 (make_signoff_4 on commit 76004b3), are superseded.

Every layout figure of the table below is of the signed-off layouts of
commit 76004b3 unless a row names a later run; the engine rows name
engine_route_14.

The signed-off layouts of commit 76004b3:

- The engine: engine_route_6, rebuilt from synthesis in an empty build
  folder with the flow of commit 7700609 (14 threads), ended its sign-off
  run in SIGNOFF PASS (runs/engine_route_6.rst). Commit d9d80ab edited the
  buffer ECO's script, so `make` redid the engine from that stage:
  engine_route_7 (runs/engine_route_7.rst). Its full detailed route did
  not repeat at the same thread count (setup +4.7 ps against +14.6 ps;
  the same abstract, boundary arcs within a few ps). engine_route_7 ends
  its recorded sign-off run (`signoff run signoff/pfe_engine.toml
  --record`) in SIGNOFF PASS with 28 checks passing, DRC and LVS among
  them: setup +4.7 ps at SS, hold +3.1 ps at FF, static drop within the
  0.6% share. It is the engine that the top's sign-off run timed and
  merged.
- The top: top_route_16 is top_route_15's placement, tree and route,
  taken again by `make` from the clock ECO stage on with the flow of
  commit 3215cd0 (runs/top_route_16.rst). The clock ECO stage now lets
  the legalization move the cells that its slew repair sizes (the
  overlap that failed top_route_15's placement check is gone), and a last
  hold patch stage puts hold buffers on the paths that the final route
  and the flavour swaps leave under target and routes their nets alone
  (29 buffers, 58 nets). Its recorded sign-off run
  (`signoff run signoff/pfe_top.toml --record`, from the checkout at
  commit bb5d0c7) ends in SIGNOFF PASS with 29 checks passing, DRC
  and LVS among them. Setup is met in func and
  shift at SS, TT and FF, hold is +15.1 / +12.3 / +6.1 ps at SS / TT /
  FF, no pin is over the slew limit, the clocks check passes, and IR
  reads 7.61 mV (1.09%) at most, within the top's 1.8% share. Its own checks pass: flat timing across
  the hierarchy (setup met; hold +11.5 / +6.5 / +3.1 ps at SS / TT / FF),
  the hierarchy's clock skew (95.0 ps at SS), channels, VT share, reset,
  scan shift and the assembled drop (1.302% VDD / 1.359% VSS at 1.25
  times the virus load, against 3%).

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
engine_route_14's recorded sign-off run and own checks (mended RTL, each
row naming it) or from engine_route_7's (or engine_route_6's), top
rows from top_route_16's recorded sign-off run and own checks, and
otherwise from make_signoff_2 on the builds of commit 82f227a (the South
port's output delay, the throughput, the macros as placed). make_signoff_3
and make_signoff_4 measured the sign-off and own-check figures of
engine_route_7 and top_route_16 in this table again and read the same
values. Times are at SS (0.63 V, 100 C) with 5% OCV unless a corner is
given.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Engine setup slack, SS | >= 0 ps | mended RTL: +3.8 ps (engine_route_14; engine_route_12 at the larger outline +20.1 ps); signed-off older RTL: +4.7 ps (engine_route_7) | engine_route_14 and engine_route_7 recorded sign-off | b916ab0, d9d80ab |
| Engine hold slack, FF | >= 0 ps | mended RTL: +7.0 ps (engine_route_14; engine_route_10 -3.3 ps, a miss mended by the ECO stages' 10 ps aim); older RTL: +3.1 ps (engine_route_7) | engine_route_14 and engine_route_7 recorded sign-off | b916ab0, d9d80ab |
| Top setup slack, SS | >= 0 ps | met in func and shift at SS, TT and FF (the worst, 0.0 ps at SS, a scan lockup latch that borrows time; top_route_14: -51.9 ps at north port 2's `out_data[140]`; top_route_12: -5.1 ps; top_route_8: -139.1 ps) | top_route_16 recorded sign-off | bb5d0c7 |
| Top hold slack, SS / TT / FF | >= 0 ps | +15.1 / +12.3 / +6.1 ps (top_route_15: -3.5 ps at FF at one endpoint; top_route_14: +13.3 / +13.8 / +6.5 ps; top_route_12: -19.0 ps at FF) | top_route_16 recorded sign-off | bb5d0c7 |
| Flat setup / hold across the hierarchy | >= 0 ps | setup met at SS, TT and FF; hold +11.5 / +6.5 / +3.1 ps at SS / TT / FF (top_route_15: -3.5 ps at FF; top_route_14: setup -51.9 ps, hold -1.3 ps at SS; make_signoff_2: -167.2 ps and -49.8 ps) | top_route_16, `make final-timing` | bb5d0c7 |
| North stream ports, input delay | 500 ps | constrained and met (top_route_14: `st_slot[23]` into north port 2's `out_data[140]` missed by 51.9 ps) | top_route_16 recorded sign-off | bb5d0c7 |
| South candidate port, output delay | 450 ps | met, worst output path +26.4 ps | top_route_7 | 82f227a |
| Stream beat to first candidate | <= 8 cycles | RTL of 02bce9f: 6 cycles at the engine's ports in every timed case, a beat behind flagless beats included; the signed-off layouts' RTL (76004b3): 9 cycles for a beat behind flagless beats, a miss listed in `signoff/pending` | engine bench, latency run (latency_behind_1) | 02bce9f, 4043851 |
| Match vector update | one cycle, beat to beat | by construction (no register inside the loop); the back-to-back and workload runs check every beat's candidates against the model | bench runs of make_signoff_2 | 82f227a |
| SLVT share of cells | <= 28% | engine 7.0% of 24,985 cells (engine_route_14; engine_route_7: 9.0%); top 0.2% and whole design 7.5% of 239,404 cells (top_route_16 on engine_route_7) | engine_route_14 (`make final-vt-engine`), top_route_16 (`make final-vt-top final-vt-design`) | ef61e8f, bb5d0c7 |
| Engine utilization | 53% | 54.98% routed (`make final-utilization`, within its 52.5% to 55.5% band; engine_route_7: 54.85%) | engine_route_14 | ef61e8f |
| Top channels | <= 12 um | 13 channels, the widest 12.000 um (the spine) | top_route_16 (`make final-channels`) | bb5d0c7 |
| Clock skew within the engine | <= 80 ps | 59.5 / 47.3 / 41.5 ps at SS / TT / FF; port registers within 25.9 ps of the mean at SS (engine_route_7: 51.9 / 38.8 / 35.2 ps) | engine_route_14, `make final-skew-engine` | ef61e8f |
| Clock skew across the hierarchy | <= 100 ps | 95.0 / 80.0 / 82.0 ps at SS / TT / FF (top_route_14: 97.2 ps at SS, top_route_12: 107.2 ps, make_signoff_2: 189.0 ps) | top_route_16, `make final-skew-top` | bb5d0c7 |
| Top port registers from the mean | <= 50 ps (sign-off), 40 ps (own) | sign-off: 34.7 ps at most (the run's port skew figure; the clocks check passes); own check: -34.3 / +24.0 / +26.5 ps at SS / TT / FF (top_route_12: 50.2 ps at FF) | top_route_16 sign-off, `make final-skew-top` | bb5d0c7 |
| Clock slew at TT | <= 60 ps | engine 43.4 ps (engine_route_14; engine_route_7: 31.4 ps; engine_route_3: 85.6 ps at 33 pins); top 34.7 ps at most (the run's clock slew figure, which does not name its corner), none over (top_route_8: 72 pins over, worst 157.6 ps) | engine_route_14 sign-off, top_route_16 sign-off | b916ab0, bb5d0c7 |
| Static IR drop, engine, virus load | <= 0.6% | 0.39% (2.72 mV, the worse rail; engine_route_7: 0.37% VDD, 0.40% VSS); 64-byte window 0.450% VDD / 0.449% VSS (`make final-ir-window`, the same figures as ir_window_2 on engine_route_7) | engine_route_14 sign-off and own check | b916ab0, ef61e8f |
| Static IR drop, top, all engines at virus load | <= 1.8% | 1.04% VDD (7.29 mV), 1.09% VSS (7.61 mV) (top_route_14: 0.97% VDD, 1.28% VSS) | top_route_16 recorded sign-off | bb5d0c7 |
| Static IR drop, assembled, 1.25 times the virus load | <= 3% | 1.302% VDD, 1.359% VSS (top_route_14: 1.214% / 1.595%) | engine_route_7 and top_route_16 sign-off runs, `make final-ir-assembled` | bb5d0c7 |
| Throughput | >= 100 Gb/s an engine, 800 Gb/s in all | 102.4 Gb/s an engine, 819.2 Gb/s at the top (the same in make_signoff_2) | make_signoff_4 bench runs | 76004b3 |
| Cells | plan 27,000 an engine, 14,000 top | engine 24,985 routed (20,254 synthesized; engine_route_14), top 39,972 routed (top_route_16; 37,094 in top_route_10) | engine_route_14, top_route_16 | b916ab0, bb5d0c7 |
| Macros as placed | 136 | 136 (17 in each of the 8 engines) | top_route_7 | 82f227a |
| Die area | engine <= 30,425 um2, top <= 295,760 um2 | engine 30,423 um2 (engine_route_14, at the outline fixed at RTL freeze; engine_route_12: 30,490 um2, a miss); top 288,798 um2 (top_route_16) | engine_route_14 and top_route_16 recorded sign-off (goals check) | b916ab0, bb5d0c7 |
| Coverage, line / branch | >= 90% | engine 99.4% / 98.6%, top 100% / 99.5%; mutants caught: engine 30 of 30, top 30 of 30 (control 19 of 20); the top's coverage and mutants checks pass again on top_route_16 | make_signoff_2, top_route_16 sign-off | 82f227a, bb5d0c7 |

Figures that rest on the SRAM macros' typical-only timing (with a 10%
derate) or on their abstract power are estimates. Sign-off counts each
macro at its Liberty clock-pin energy plus the specification's SRAM
figure, about 75 mW an engine against the specification's 24.8 mW, so the
IR figures err on the safe side (`doc/power_grid.rst`). The check lines of
the last recorded sign-off runs are in `runs/signoff_pfe_engine.txt`
(engine_route_14, mended RTL) and `runs/signoff_pfe_top.txt`
(top_route_16, make_signoff_4); engine_route_12's and make_signoff_4's engine_route_7 runs and
earlier recorded runs are in the history of those files, and earlier
limited top runs in `runs/signoff_pfe_top_route_*.txt`. The recorded
figures are in `runs/signoff.csv` (engine_route_14 and top_route_16). Runs are described in [runs/](runs/runs.rst);
the static drop maps of each rail are `runs/ir_*_VDD.png` and
`runs/ir_*_VSS.png` (`make ir-maps ir-maps-copy`): the engine's from
engine_route_7, its 64-byte window's from ir_window_2 on engine_route_7,
the top's and the assembled ones from top_route_16 (with engine_route_7);
each names its run in its title.

## What is closed and what is open

Closed: the specification, interface guide, review table, power grid
document and integration notes; the Python reference model and its
directed cases; full-size RTL of both levels, frozen at 142c092 and
changed since only in the engine's select stage, for the latency miss;
both benches pass every run on the RTL of 02bce9f, with coverage above its
bar and the mutant bars met (CI on commit 55cee0b: engine 30 of 30, top 29
of 30, where mutant 26, a context valid bit of engine 6 set by other
slots' lookups, survived; once the top bench's context run sweeps every
slot of every engine, the top catches 30 of 30 (CI on 724d873), and 19 of 20 in control
logic, where mutant 92 survives, a match-stage clock gate enable stuck at
1, which only saves power and which no port can show,
runs/mutant_survivor_92.rst, a reading of the RTL and not a proof); the top
bench asserts the premise of the flow's multicycle path on `scan_en`
(`make check-demo-scan-en` shows it failing); both reset tests reset at
every distance from a flagged beat, the engine's from random register
values. On the layouts of the RTL of 76004b3: the gate-level scan test, which failed in top_route_5 because the
bench left shift on an unflushed pattern (runs/gatesim_scan_trace_1.rst);
March BIST on the final netlists, with the top's fault in one engine only
(runs/bist_final_netlist_1.rst); scan stitched at both levels and shifted
through every chain of both final netlists; the engine's recorded
sign-off run on engine_route_7 (SIGNOFF PASS) with every own check of the
engine passing on it; the top's recorded sign-off run on top_route_16
(SIGNOFF PASS: timing at every corner in both modes, slew, clocks, DRC,
LVS, IR, equivalence, benches, coverage, mutants, gate-level simulation)
with every own check of the top passing on it (flat timing, the
hierarchy's clock skew, channels, VT share, reset, scan shift, the
assembled drop); one `make signoff` run from a fresh clone with both
levels in SIGNOFF PASS and every own check passing (make_signoff_4); the
hand-off views of both levels with their manifest (`make handoff`), whose
setup and hold arcs carry the derates that `write_timing_model` leaves
out, and which the top's comparison with flat timing passes at all 112
engine boundary groups (runs/handoff_5.rst); the own checks of the final
layouts, each shown failing on a planted fault.

Open, and measured by no check of the project unless one is named:

- The latency miss of the signed-off layouts' RTL (above), mended in the
  RTL of commit 02bce9f. Its engine, engine_route_14, is signed off; no
  top on it is. Until one is, the top's gate-level runs, the top's
  sign-off run and the top's layout figures of the table are of the older
  RTL and engine_route_7.
- The engine's timing at global route turned on small changes of its
  placement: engine_route_8, 9, 11 and 13 ended or were stopped in the
  global route's repair at -96.1, -205.9, -624.9 and -753.4 ps, while
  engine_route_6 and 10 read -20.8 and +10.5 ps there. In engine_route_13
  the cause was long nets that the stock layer assignment left on M2 and
  M3 (runs/engine_route_13.rst); engine_route_8, 9 and 11 were not probed.
- make rebuilds every result from committed files, but no `make signoff`
  run has yet rebuilt both levels from synthesis in an empty build folder:
  the signed-off builds were made stage by stage as the flow changed, and
  each stage's inputs, hashed by content, match the signed-off commit.
  The signed-off engine was last routed from synthesis in engine_route_6
  and the top's placement and route date from top_route_15. For the
  mended RTL, `make signoff` in a fresh clone and an empty build folder
  rebuilt the engine from synthesis (engine_route_10, then engine_route_12
  from its floorplan); the signed-off engine_route_14 was then made from
  the kept synthesis, from its floorplan (engine_route_13) and from its
  global route, at 14 threads.
- The top's sign-off run times the engines by the flow's engine views,
  whose setup and hold arcs lack the derates (sign-off reads a hardened
  block's Liberty as given and does not time it flat). Flat timing of
  both netlists (`make final-timing`, part of `make signoff`) meets setup
  and hold at every corner in both modes, with hold +3.1 ps at FF against
  the views' +6.1 ps. The hand-off views carry the derates; the flow's do
  not, since the top's stages were built on them.
- A view's setup and hold arcs are one figure each, written with the input
  driven by a `BUFx4`. The top drives each engine's `rst_n` with 128 to
  133 ps of slew at SS, and there the views read up to 31.4 ps more setup
  slack than flat timing, against the comparison's limit of 32.5 ps
  (handoff_5).
- The top's global route keeps 3,276 overflows, 2,375 of them on M6
  (top_route_15's route, which top_route_16 keeps); in top_route_10 97%
  of them lay at the router in the spine's centre, where the eight ports'
  beats converge (runs/top_grt_2.rst). The detailed routes end with no
  violation.
- The engine's buffer ECO does not repeat exactly at a fixed thread
  count (engine_route_7 against engine_route_6), so a rebuild from
  committed files gives an equally routed but different engine. At the
  top, the hold patch stage made again from the same input gives the same
  database byte for byte, and the flavour swap stage the same figures but
  six cells of the other flavour (runs/repeat_top_1.rst; cause not
  traced); the stages before it were not tried.
- The final fix stage's route of every net moves hold at FF by up to
  about 24 ps after its buffers are placed (top_route_15: +12.0 to -12.4
  ps, top_route_16: +12.0 to -9.6 ps). Whether the data wires or the kept
  clock wires, which the router also moves, make that change was not
  traced; the hold patch stage mends what is left at the cost of a second
  detailed route (18.5 minutes at eleven threads in top_route_16).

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
run (11 passed, 0 failed each time).

`make signoff` rebuilds both levels to GDS, ECO stages included, runs both
sign-off runs, every own check of the final layouts, the hand-off views
and their comparison with flat timing, and prints a summary of every step
(1 h 49 min at `SIGNOFF_JOBS=12` in make_signoff_4, once the layouts are built; a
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

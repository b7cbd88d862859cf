# Emmonsite-PFE

Emmonsite-PFE is the literal prefilter of an 800 Gb/s intrusion-prevention
chip, in ASAP7 at 1.0 GHz. Eight copies of one hardened engine partition,
`pfe_engine`, each hash every 4-byte window of one 100 Gb/s payload stream,
look the hashes up in sixteen bitmap banks and run a shift-AND automaton
that flags candidate signature hits. The top level, `pfe_top`, distributes
the streams, broadcasts configuration packets and merges the candidates
into one port. Each engine holds 16 `fakeram_256x64` banks and one
`fakeram_256x128` context macro, 136 macros in all.

![Routed top (top_route_15), eight engines around the spine, top logic in the strips and channels](runs/top_routed.png)

The design is **not signed off** as a whole: the engine is, the top is
not.

- The engine is signed off. engine_route_6, rebuilt from synthesis in an
  empty build folder with the flow of commit 7700609 (14 threads), ended
  its sign-off run in SIGNOFF PASS (runs/engine_route_6.rst). Commit
  d9d80ab edited the buffer ECO's script, so `make` redid the engine from
  that stage: engine_route_7 (runs/engine_route_7.rst). The engine's path
  through the script is unchanged, yet its full detailed route did not
  repeat at the same thread count (setup +4.7 ps against +14.6 ps; the
  same abstract, boundary arcs within a few ps). engine_route_7 ends its
  recorded sign-off run (`signoff run signoff/pfe_engine.toml --record`)
  in SIGNOFF PASS with 28 checks passing, DRC and LVS among them: setup
  +4.7 ps at SS, hold +3.1 ps at FF, static drop within the 0.6% share.
  It is the engine in the build folder and the one the top's sign-off
  run times and merges.
- The top is not signed off. Its last recorded sign-off run is
  top_route_14's (`signoff run signoff/pfe_top.toml --record`, from the
  checkout at commit dae7834; runs/top_route_14.rst): SIGNOFF FAIL with 26
  checks passing. Hold is met at SS, TT and FF (+13.3 / +13.8 / +6.5 ps),
  the clocks check's items pass, and IR (0.97% VDD / 1.28% VSS), LVS, DRC,
  coverage, mutants, equivalence, gate-level simulation and the bench
  pass; setup misses at three endpoints (-51.9 ps at north port 2's
  `out_data[140]`, over-buffered for hold) and two pins stand 2.6 ps over
  the 320 ps slew limit. Its own checks: the hierarchy's clock skew (97.2
  ps at SS), channels, VT share, reset, scan shift and assembled IR pass;
  flat timing, now with the port reference taken from the top's own
  registers as the specification counts it, reads what sign-off reads
  (setup -51.9 ps at the same three endpoints) and hold -1.3 ps at SS at
  one engine output into the spine.
- The top's last stages changed after that run and were tried on
  top_route_13's clock step, in a copy of the build folder
  (runs/top_route_13.rst). The fix step reads every pin's setup room
  before its edits and puts each hold path's buffers where the room is
  (commit f721787); a new last stage, `eco_swap`, mends by flavour swaps
  alone, on the routed database, what that step's route moves (commits
  f502601, 7e12fb7). With the stages of commit 7e12fb7, sign-off's slack
  and electrical checks pass every item on that copy (setup met, hold
  +0.9 ps at SS its worst, no pin over the slew limit), as do its clocks,
  corners, parasitics, constraints, exceptions and SDC checks; only the
  timing checks ran there, not a whole sign-off run.
- top_route_15 is the top in the build folder now: `make` made it again
  from placement on engine_route_7's views (the placement and route
  stages now hash them), through the changed last stages, at eight
  threads (runs/top_route_15.rst). Sign-off's timing checks on it
  (`--only timing`, not a whole run): setup is met in func and shift at
  SS, TT and FF, no pin is over the slew limit, the clocks, corners,
  parasitics, constraints, exceptions and SDC checks pass, and hold
  misses at FF by 3.5 ps at one endpoint (north port 3's `out_data[137]`
  into the spine, a path of RVT cells that no flavour swap can slow; it
  needs a buffer and a route). A second run limited to the layout and
  logic checks passes LVS, IR (1.09%), routing, power, grid, macros,
  equivalence, structure and crossings, and fails placement on one
  overlap that the clock ECO stage's slew repair left (a locked cell
  sized in place). Flat timing meets setup at every corner and reads the
  same hold miss. DRC, the function checks and the other own checks have
  not run on it. The clock ECO stage has changed since (commit 9dcb9fd,
  not yet run), so `make` redoes the top from that stage.

The last full run of `make signoff` is make_signoff_2, in a clean checkout
of commit 82f227a (engine_route_2, top_route_7): 16 of its 21 steps passed
(runs/make_signoff_2.rst). Every miss stands in `signoff/pending` with its
figure and cause; top rows whose figures no later run measured keep
make_signoff_2's.

RTL freeze is declared at commit 142c092, the last change to `rtl/`. After
it, an RTL change needs a report, a review finding or a failing test as
its reason.

## Targets and results

Figures come from the run and commit that each row names: engine rows
from engine_route_7's sign-off run and own checks (or engine_route_6's),
top rows from top_route_15's sign-off timing checks where a row names
it, then from top_route_14's recorded sign-off run and own checks, then
from top_route_12's where no later run measured them, then top_route_10's, and otherwise from make_signoff_2 on the
builds of commit 82f227a. Times are at SS (0.63 V, 100 C) with 5%
OCV unless a corner is given.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Engine setup slack, SS | >= 0 ps | +4.7 ps (engine_route_6: +14.6 ps) | engine_route_7 sign-off | d9d80ab |
| Engine hold slack, SS / FF | >= 0 ps | +11.5 ps / +3.1 ps | engine_route_7 sign-off | d9d80ab |
| Top setup slack, SS | >= 0 ps | met in func and shift at SS, TT and FF (top_route_14, recorded: -51.9 ps at north port 2's `out_data[140]`, over-buffered for hold; top_route_12: -5.1 ps, top_route_8: -139.1 ps) | top_route_15, sign-off's timing checks only | 9c7f2af |
| Top hold slack, SS / TT / FF | >= 0 ps | met at SS and TT, -3.5 ps at FF at one endpoint (open; top_route_14, recorded: +13.3 / +13.8 / +6.5 ps; top_route_12: -19.0 ps at FF) | top_route_15, sign-off's timing checks only | 9c7f2af |
| Flat setup / hold across the hierarchy | >= 0 ps | setup met at SS, TT and FF; hold +11.5 / +6.5 ps at SS / TT, -3.5 ps at FF at the endpoint that sign-off reads (open; port reference from the top's own registers since commit e5c878a; top_route_14: setup -51.9 ps, hold -1.3 ps at SS; make_signoff_2: -167.2 ps and -49.8 ps) | top_route_15, `make final-timing` | 9c7f2af |
| North stream ports, input delay | 500 ps | constrained; `st_slot[23]` into north port 2's `out_data[140]` misses setup by 51.9 ps (open; top_route_12: the enables of north port 0's skid gates, -5.1 ps) | top_route_14 sign-off | dae7834 |
| South candidate port, output delay | 450 ps | met, worst output path +26.4 ps | top_route_7 | 82f227a |
| Stream beat to first candidate | <= 8 cycles | 6 cycles at the engine's ports | bench_1 | 480171a |
| Match vector update | one cycle, beat to beat | by construction (no register inside the loop); the back-to-back and workload runs check every beat's candidates against the model | bench runs of make_signoff_2 | 82f227a |
| SLVT share of cells | <= 28% | engine 9.0%, top 0.0%, whole design 7.5% of 238,012 cells | engine_route_7, top_route_14 (`make final-vt-engine final-vt-top final-vt-design`) | 2ab4690, dae7834 |
| Engine utilization | 53% | 54.85% routed (`make final-utilization`, within its 52.5% to 55.5% band) | engine_route_7 | 2ab4690 |
| Top channels | <= 12 um | 13 channels, the widest 12.000 um (the spine) | top_route_14 (`make final-channels`) | dae7834 |
| Clock skew within the engine | <= 80 ps | 51.9 / 38.8 / 35.2 ps at SS / TT / FF; port registers within 22.0 ps of the mean at SS | engine_route_7, `make final-skew-engine` | 2ab4690 |
| Clock skew across the hierarchy | <= 100 ps | 97.2 / 73.4 / 78.2 ps at SS / TT / FF, from a spine register to engine 2's latest at SS (top_route_12: 107.2 ps at SS, top_route_11: 119.8 ps, make_signoff_2: 189.0 ps) | top_route_14, `make final-skew-top` | dae7834 |
| Top port registers from the mean | <= 50 ps (sign-off), 40 ps (own) | sign-off: within 50 ps at SS, TT and FF (the clocks check's items pass; top_route_12: 51.2 ps at FF); own check: -39.2 / +26.5 / +33.7 ps at SS / TT / FF (top_route_12: 50.2 ps at FF) | top_route_14 sign-off, `make final-skew-top` | dae7834 |
| Clock slew at TT | <= 60 ps | engine 31.4 ps, none over (engine_route_3: 85.6 ps at 33 pins); top none over (46.4 ps in top_route_12; top_route_8: 72 pins over, worst 157.6 ps) | engine_route_7 sign-off, top_route_14 sign-off | d9d80ab, dae7834 |
| Static IR drop, engine, virus load | <= 0.6% | 0.37% VDD, 0.40% VSS (engine_route_7 sign-off); 64-byte window 0.450% / 0.449% (`make final-ir-window` on engine_route_6) | engine_route_7, engine_route_6 | d9d80ab, 7700609 |
| Static IR drop, top, all engines at virus load | <= 1.8% | 0.97% VDD, 1.28% VSS | top_route_14 recorded sign-off | dae7834 |
| Static IR drop, assembled, 1.25 times the virus load | <= 3% | 1.214% VDD, 1.595% VSS | engine_route_7 and top_route_14 sign-off runs, `make final-ir-assembled` | dae7834 |
| Throughput | >= 100 Gb/s an engine, 800 Gb/s in all | 102.4 Gb/s an engine, 819.2 Gb/s at the top | make_signoff_2 bench runs | 82f227a |
| Cells | plan 27,000 an engine, 14,000 top | engine 24,929 routed (20,042 synthesized; engine_route_7 as engine_route_6), top 38,580 routed (top_route_14; 37,094 in top_route_10) | engine_route_7, top_route_14 | d9d80ab, dae7834 |
| Macros as placed | 136 | 136 (17 in each of the 8 engines) | top_route_7 | 82f227a |
| Die area | engine <= 30,425 um2, top <= 295,760 um2 | 30,423 um2 and 288,797 um2 | make_signoff_2 | 82f227a |
| Coverage, line / branch | >= 90% | engine 99.4% / 98.6%, top 100% / 99.5%; mutants caught: engine 30 of 30, top 30 of 30 (control 19 of 20); the top's coverage and mutants checks pass again on top_route_14 | make_signoff_2, top_route_14 sign-off | 82f227a, dae7834 |

Figures that rest on the SRAM macros' typical-only timing (with a 10%
derate) or on their abstract power are estimates. Sign-off counts each
macro at its Liberty clock-pin energy plus the specification's SRAM
figure, about 75 mW an engine against the specification's 24.8 mW, so the
IR figures err on the safe side (`doc/power_grid.rst`). The check lines of
the engine's sign-off run on engine_route_7 are in
`runs/signoff_pfe_engine.txt`, those of the top's recorded run on
top_route_14 in `runs/signoff_pfe_top.txt` (make_signoff_2's are in the
history of that file), those of its runs without
DRC on top_route_12 and top_route_10 in `runs/signoff_pfe_top_route_12.txt`
and `runs/signoff_pfe_top_route_10.txt`, and of its timing run on
top_route_8 in `runs/signoff_pfe_top_route_8.txt`; the recorded figures
are in `runs/signoff.csv` (the engine's from engine_route_7, the top's from top_route_14); the check lines of the two limited runs on top_route_15 are in `runs/signoff_pfe_top_route_15.txt`. Runs are described in [runs/](runs/runs.rst); the
static drop maps of each rail are `runs/ir_*_VDD.png` and
`runs/ir_*_VSS.png` (`make ir-maps ir-maps-copy`): the engine's and its
64-byte window's from engine_route_6, the top's and the assembled ones
from top_route_10 (with engine_route_6); each names its run in its title.

## What is closed and what is open

Closed: the specification, interface guide, review table, power grid
document and integration notes; the Python reference model and its
directed cases; full-size RTL of both levels, frozen; both benches pass
every run on the RTL, with coverage above its bar and the mutant bars met
in CI (one top survivor, mutant 92, a match-stage clock gate enable stuck
at 1, which only saves power and which no port can show:
runs/mutant_survivor_92.rst, a reading of the RTL, not a proof); the top
bench asserts the premise of the flow's multicycle path on `scan_en`
(`make check-demo-scan-en` shows it failing); both reset tests reset at
every distance from a flagged beat, the engine's from random register
values; the gate-level scan test, which failed in top_route_5 because the
bench left shift on an unflushed pattern (runs/gatesim_scan_trace_1.rst);
March BIST on the final netlists, with the top's fault in one engine only
(runs/bist_final_netlist_1.rst); scan stitched at both levels and shifted
through every chain of both final netlists; both levels routed to GDS
with DRC and LVS passing; the engine, signed off in engine_route_6
(SIGNOFF PASS, and every own check of the engine passing on that run)
and again in engine_route_7 (SIGNOFF PASS, recorded, and every own check
of the engine passing on it);
on top_route_14, the top's hold at every corner (top_route_15 misses it
at FF by 3.5 ps at one endpoint), the items of its clocks check (port
registers within 50 ps of the mean at every corner; the recorded run
fails that check only on a stale pending row, now removed), its static drop (0.97% VDD / 1.28% VSS on top_route_14)
and the assembled drop at 1.25 times (1.214% / 1.595% on top_route_14);
the hierarchy's clock skew (97.2 ps at SS) and the top's other own checks
(channels, VT share, reset, scan shift) on top_route_14; the hand-off views of both levels with their manifest (`make
handoff`); the own checks of the final layouts, each shown failing on a
planted fault.

Open, each in `signoff/pending` with its figure and cause, except the
top's global-route overflow and the last two items, which no check of the
project measures:

- The top's slack: hold -3.5 ps at FF at one endpoint in top_route_15
  (sign-off's timing checks only), which the route of the fix step moved
  from its 12 ps target and which no flavour swap can mend; setup is met.
  top_route_14's recorded run read setup -51.9 ps at SS. No top with the
  changed last stages has had a whole sign-off run.
- The top's data slew is within the limit in top_route_15 (sign-off's
  electrical check, timing checks only): the swap stage made the driver
  of its one pin over the limit (335.9 ps) faster. top_route_14's
  recorded run read two pins at 322.6 ps.
- The top's global route keeps about 3,700 overflows (3,720 in top_route_10, whose global route top_route_12 and top_route_14 keep), 97% of them at the
  router in the spine's centre where the eight ports' beats converge
  (runs/top_grt_2.rst); the detailed routes end with no violation.
- The engine views read up to 143.4 ps more setup slack at the engine's
  scan inputs, and 53.4 ps more at two reset inputs, than flat timing of
  the same netlists (`make handoff-check`, runs/handoff_2.rst, on older
  builds).
- Flat timing on top_route_15 (`make final-timing`): the same hold miss
  at FF as sign-off's (-3.5 ps); setup met. top_route_14's hold miss at
  an engine output is gone.
- The top's placement check fails on top_route_15 by one overlap that
  the clock ECO stage's slew repair leaves: it sizes a locked cell in
  place within its footprint class, and the legalization after it moves
  only unlocked cells. The stage now unlocks what the repair sized (not
  yet run), so `make` redoes the top from the clock ECO stage.
- The engine's buffer ECO does not repeat exactly at a fixed thread
  count (engine_route_7 against engine_route_6), so a rebuild from
  committed files gives an equally routed but different engine.
- The top in the build folder (top_route_14) was made by `make` on
  engine_route_7's views from the clock ECO on, but its placement and
  route came from engine_route_6's, since those stages did not hash the
  views; they now do, and top_route_15, the top made again from
  placement, has not yet reached its final layout.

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
with an empty HOME for commit 5c04528, and 23 minutes on seven cores in a
fresh clone with an empty HOME for commit 9187f86 (11 passed, 0 failed
each time).

`make signoff` rebuilds both levels to GDS, ECO stages included, runs both
sign-off runs and every own check of the final layouts, and prints a
summary of every step. `make handoff` builds the hand-off views of both
levels (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per
mode) with a manifest into `build/handoff`, and `make handoff-check`
compares the top timed on the engine's views with flat timing. Other
targets: `make bench`, `make mutants`, `make cases`, `make engine-views`,
`make top-synth top-floorplan top-place top-cts top-route top-eco-clock top-eco-route top-eco
top-eco-final-clock top-eco-final top-final top-ir-grid`, and `make final-checks final-ir-window
final-ir-assembled ir-maps` on the final layouts and their sign-off runs.
Each stage is redone when the content of its inputs changes. Results go
to `build/`, which is never committed.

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

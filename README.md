# Emmonsite-PFE

Emmonsite-PFE is the literal prefilter of an 800 Gb/s intrusion-prevention
chip, in ASAP7 at 1.0 GHz. Eight copies of one hardened engine partition,
`pfe_engine`, each hash every 4-byte window of one 100 Gb/s payload stream,
look the hashes up in sixteen bitmap banks and run a shift-AND automaton
that flags candidate signature hits. The top level, `pfe_top`, distributes
the streams, broadcasts configuration packets and merges the candidates
into one port. Each engine holds 16 `fakeram_256x64` banks and one
`fakeram_256x128` context macro, 136 macros in all.

![Routed top, eight engines around the spine, top logic in the strips and channels](runs/top_routed.png)

The design is **not signed off** as a whole: the engine is, the top is
not.

- The engine is signed off. engine_route_6, rebuilt from synthesis in an
  empty build folder with the flow of commit 7700609 (14 threads), ends
  its sign-off run (`signoff run signoff/pfe_engine.toml --record`) in
  SIGNOFF PASS with 28 checks passing, DRC and LVS among them
  (runs/engine_route_6.rst). The clock slew at TT that kept
  engine_route_3 open (85.6 ps at 33 pins) is 31.7 ps, since the buffer
  ECO now moves each slow leaf's buffer to its registers and routes every
  net again along the kept guides. Setup +14.6 ps at SS, hold +3.1 ps at
  FF, static drop 0.37% VDD and 0.40% VSS against the 0.6% share, and
  every own check of the engine passes on that run.
- The top is not signed off. Its last finished build is top_route_8 (on
  engine_route_3's views), whose sign-off run for slack, clocks and
  electrical only reads setup -139.1 ps at SS and hold -55.8 ps at SS and
  -27.2 ps at FF (runs/top_route_8.rst). top_route_10, the first top on
  the signed-off engine's views and the first to run the whole flow of
  commit 7700609, was in its buffer ECO's detailed route at this
  writing: before that route it read setup -30.7 ps at SS, hold -2.8 ps
  at FF and 16 pins over the slew limit (runs/top_route_10.rst, which also
  names the causes found: the clock's 830 to 940 ps of latency, whose
  derate costs the port paths into the north clock gates about 80 ps, and
  a 64 um clock net out of the hub that routes 218 um around the router
  and puts the west engines' clock pins 46 to 68 ps behind the east
  ones). The top's other checks (DRC, LVS, IR and the rest), the flat
  timing, the hierarchy skew and `make signoff` were last run in
  make_signoff_2.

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
from engine_route_6's sign-off run and own checks, top rows mostly from
make_signoff_2 on the builds of commit 82f227a. Times are at SS (0.63 V, 100 C) with 5%
OCV unless a corner is given.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Engine setup slack, SS | >= 0 ps | +14.6 ps | engine_route_6 sign-off | 7700609 |
| Engine hold slack, SS / FF | >= 0 ps | +10.7 ps / +3.1 ps | engine_route_6 sign-off | 7700609 |
| Top setup slack, SS | >= 0 ps | -139.1 ps, a lockup latch into engine 3's `scan_in` (open; top_route_7: -89.8 ps, the north strip's clock gate enables from `st_valid` and the router's `broadcast_fields`) | top_route_8 sign-off (slack, clocks, electrical only) | 012f9d3 and 2123516 |
| Top hold slack, SS / TT / FF | >= 0 ps | -55.8 / -37.6 / -27.2 ps, from the engines into the south column and within the north strip (open; top_route_7: -16.2 / -34.8 / -49.8 ps) | top_route_8 sign-off (slack, clocks, electrical only) | 012f9d3 and 2123516 |
| Flat setup / hold across the hierarchy | >= 0 ps | setup -167.2 ps SS (into engine 2's `scan_in` behind a lockup latch), -11.5 ps TT; hold -16.2 / -34.8 / -49.8 ps at SS / TT / FF (open) | make_signoff_2, `make final-timing` | 82f227a |
| North stream ports, input delay | 500 ps | constrained; the ports' paths into the north clock gates miss setup by 89.8 ps (open) | top_route_7 | 82f227a |
| South candidate port, output delay | 450 ps | met, worst output path +26.4 ps | top_route_7 | 82f227a |
| Stream beat to first candidate | <= 8 cycles | 6 cycles at the engine's ports | bench_1 | 480171a |
| Match vector update | one cycle, beat to beat | by construction (no register inside the loop); the back-to-back and workload runs check every beat's candidates against the model | bench runs of make_signoff_2 | 82f227a |
| SLVT share of cells | <= 28% | engine 9.1%, top 0.0%, whole design 7.8% of 229,083 cells | make_signoff_2 | 82f227a |
| Engine utilization | 53% | 54.85% routed (`make final-utilization`, within its 52.5% to 55.5% band) | engine_route_6 | 7700609 |
| Top channels | <= 12 um | 13 channels, the widest 12.000 um (the spine) | make_signoff_2 | 82f227a |
| Clock skew within the engine | <= 80 ps | 51.9 / 38.8 / 35.4 ps at SS / TT / FF; port registers within 22.4 ps of the mean at SS | engine_route_6, `make final-skew-engine` | 7700609 |
| Clock skew across the hierarchy | <= 100 ps | 189.0 / 156.6 / 140.3 ps at SS / TT / FF, from the north strip's early registers to engine 2 (open; 312.4 ps SS in make_signoff_1) | make_signoff_2, `make final-skew-top` | 82f227a |
| Top port registers from the mean | <= 50 ps (sign-off), 40 ps (own) | 54.5 ps at SS, 26 of 2,391 over (open; top_route_7: 107.5 / 87.6 / 75.1 ps at SS / TT / FF) | top_route_8 sign-off (slack, clocks, electrical only) | 012f9d3 and 2123516 |
| Clock slew at TT | <= 60 ps | engine 31.7 ps, none over (engine_route_3: 85.6 ps at 33 pins); top 72 register clock pins over, worst 157.6 ps (open; top_route_8; 214 and 225.0 ps in top_route_7) | engine_route_6 sign-off, top_route_8 sign-off | 7700609, 2123516 |
| Static IR drop, engine, virus load | <= 0.6% | 0.37% VDD, 0.40% VSS; 64-byte window 0.450% / 0.449% (`make final-ir-window`) | engine_route_6 sign-off | 7700609 |
| Static IR drop, top, all engines at virus load | <= 1.8% | 0.95% VDD, 1.04% VSS | top_route_7 | 82f227a |
| Static IR drop, assembled, 1.25 times the virus load | <= 3% | 1.730% VDD, 1.698% VSS | make_signoff_2, `make final-ir-assembled` | 82f227a |
| Throughput | >= 100 Gb/s an engine, 800 Gb/s in all | 102.4 Gb/s an engine, 819.2 Gb/s at the top | make_signoff_2 bench runs | 82f227a |
| Cells | plan 27,000 an engine, 14,000 top | engine 24,929 routed (20,042 synthesized; engine_route_6), top 33,771 routed (top_route_7) | engine_route_6, top_route_7 | 7700609, 82f227a |
| Macros as placed | 136 | 136 (17 in each of the 8 engines) | top_route_7 | 82f227a |
| Die area | engine <= 30,425 um2, top <= 295,760 um2 | 30,423 um2 and 288,797 um2 | make_signoff_2 | 82f227a |
| Coverage, line / branch | >= 90% | engine 99.4% / 98.6%, top 100% / 99.5%; mutants caught: engine 30 of 30, top 30 of 30 (control 19 of 20) | make_signoff_2 | 82f227a |

Figures that rest on the SRAM macros' typical-only timing (with a 10%
derate) or on their abstract power are estimates. Sign-off counts each
macro at its Liberty clock-pin energy plus the specification's SRAM
figure, about 75 mW an engine against the specification's 24.8 mW, so the
IR figures err on the safe side (`doc/power_grid.rst`). The check lines of
the engine's sign-off run on engine_route_6 are in
`runs/signoff_pfe_engine.txt`, those of the top's last full run
(make_signoff_2) in `runs/signoff_pfe_top.txt` and those of its timing
run on top_route_8 in `runs/signoff_pfe_top_route_8.txt`; the recorded
figures are in `runs/signoff.csv`. Runs are described in [runs/](runs/runs.rst); the
static drop maps of each rail are `runs/ir_*_VDD.png` and
`runs/ir_*_VSS.png` (`make ir-maps ir-maps-copy`): the engine's and its
64-byte window's from engine_route_6, the top's and the assembled ones
from make_signoff_2; each names its run in its title.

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
(SIGNOFF PASS, and every own check of the engine passing on that run);
the top's static drop and the assembled drop at 1.25
times (make_signoff_2); the hand-off views of both levels with their manifest (`make
handoff`); the own checks of the final layouts, each shown failing on a
planted fault.

Open, each in `signoff/pending` with its figure and cause, except the
top's global-route overflow, which no check of the project measures:

- The top's timing and clocks. The tree is balanced on placement
  estimates and meets timing there, but on the extracted wires the taps
  spread out: in top_route_7 the north strip arrived 62 ps before the
  spine, in top_route_8 one tap (`clktap_129`) 80 to 180 ps after the
  others. The clock ECO stage, now in the flow with a full detailed route
  that ends clean, delays every tap to the latest; on top_route_7 that
  improved hold, on top_route_8 it put the top's registers about 100 ps
  behind the engines' (setup -139.1 ps at SS, hold -55.8 ps at SS and
  -27.2 ps at FF in the final report, runs/top_route_8.rst). Setup also
  misses at the north strip's clock gate enables from `st_valid` and at
  the broadcast router's `broadcast_fields` (top_route_7).
- The top's data slew: 14 pins at SS in top_route_8 (worst 504.2 ps), at
  the inputs of the buffer ECO's slew splits, since the split puts its
  buffer at the centre of a net's far loads and the long wire to it stays;
  40 pins at SS in top_route_7, mostly in the router. Its clock slew: 72
  register clock pins over 60 ps at TT in top_route_8 (worst 157.6 ps),
  down from 214 in top_route_7 and 1,325 in top_route_5.
- The top's global route keeps about 3,400 overflows, 97% of them at the
  router in the spine's centre where the eight ports' beats converge
  (runs/top_grt_2.rst); the detailed route ends with no violation.
- The top's levels check, last run in make_signoff_2 when the engine
  was OPEN; the engine now passes (engine_route_6), and the check has not
  run since on a top built on its views.
- The engine views read up to 143.4 ps more setup slack at the engine's
  scan inputs, and 53.4 ps more at two reset inputs, than flat timing of
  the same netlists (`make handoff-check`, runs/handoff_2.rst).
- The hierarchy skew (189.0 ps at SS against 100 ps, from the north
  strip's early registers) and flat timing (setup -167.2 ps at SS into
  engine 2's `scan_in`, hold -49.8 ps at FF), both from the same clock
  offset and the lockup wires (make_signoff_2). The top's stage report
  puts the hierarchy at 224.3 ps at SS in top_route_8. Its lockup latches
  are now `DLLx2` with a buffer beside each engine's `scan_in` pin, and the
  sign-off timing of top_route_8 still misses setup there by 139.1 ps:
  the latch opens on the falling edge, so half a cycle carries the latch,
  260 um of wire and the engine's own path to its first scan flop. Flat
  timing was not run on top_route_8.

## Release 1.0

Release 1.0 is commit 82f227a with the builds of make_signoff_2
(engine_route_2 and top_route_7). Commits after 110ddac change the flow
(engine grid and margins, the ECO stages, the top's clock-gate clones and
scan stitch), so the landed commit no longer rebuilds release 1.0, and
the table above mixes its figures with those of engine_route_3 and
top_route_8, each row naming its run. Release 1.0 is **not signed off**:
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
`N passed, N failed`. It took 15 to 17 minutes on this machine, and 21
minutes on four cores for commit ed256de (11 passed, 0 failed).

`make signoff` rebuilds both levels to GDS, ECO stages included, runs both
sign-off runs and every own check of the final layouts, and prints a
summary of every step. `make handoff` builds the hand-off views of both
levels (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per
mode) with a manifest into `build/handoff`, and `make handoff-check`
compares the top timed on the engine's views with flat timing. Other
targets: `make bench`, `make mutants`, `make cases`, `make engine-views`,
`make top-synth top-floorplan top-place top-cts top-route top-eco-clock top-eco-route top-eco
top-final top-ir-grid`, and `make final-checks final-ir-window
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

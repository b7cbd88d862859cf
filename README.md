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

![Routed top, eight engines around the spine, top logic in the strips and channels](runs/top_routed.png)

The design is **not signed off**. Both levels are routed to GDS and each
has a full `signoff` run recorded in `runs/signoff.csv`. The engine's run
(engine_cts_3) ends in SIGNOFF OPEN: 26 checks pass, and its static IR drop
and data slew limits are open. The top's latest run (top_route_5, built by
`make signoff` from a clean checkout of commit 5013253) ends in SIGNOFF
FAIL with 23 checks passing, among them DRC, LVS, equivalence with the
synthesized netlist and with the RTL, grid, power, static IR drop (0.98%
and 1.20% against 2.0%), the benches, coverage and mutants. Its route has
no marker, and the routing check failed only on a pending row that the run
showed to be closed.
It misses setup by 88 ps and hold by 100 ps, its port-register skew and
clock slew limits (1,325 register clock pins over 60 ps at TT behind the
cloned clock gates) and its data slew limit on 55 pins, and the scan test
of the gate-level simulation fails on engine 4. Every miss stands in
`signoff/pending` with its figure.

RTL freeze is declared at commit 142c092, the last change to `rtl/`. After
it, an RTL change needs a report, a review finding or a failing test as
its reason.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Engine setup slack, SS 0.63 V 100 C, 5% OCV | >= 0 ps | +3.1 ps routed and extracted, after the ECO stage | engine_cts_3, signoff of the routed engine | 438f736 |
| Engine hold slack, SS and FF | >= 0 ps | +15.1 / +2.5 ps routed and extracted | engine_cts_3 | 438f736 |
| Top setup slack, SS | >= 0 ps | -88.1 ps, the broadcast router's select paths; the cloned clock gates' enables from `st_valid` at -70.4 ps (open) | top_route_5, signoff | 5013253 |
| Top hold slack, SS and FF | >= 0 ps | -33.1 / -100.2 ps (open) | top_route_5, signoff | 5013253 |
| Engine throughput, 64-byte segments | >= 100 Gb/s | 102.4 Gb/s | bench_1 | 480171a |
| Top throughput, eight ports | >= 800 Gb/s | 819.2 Gb/s | bench_1 | 480171a |
| Stream beat to first candidate | <= 8 cycles | 6 cycles | bench_1 | 480171a |
| Engine utilization | 53% | 53.0% placed, 54.86% routed | engine_cts_3 | 438f736 |
| SLVT share of cells | <= 28% | engine 9.1%, top 0%, whole design 7.8% on the final layouts | engine_cts_3, top_route_5 | 5013253 |
| Top channels | <= 12 um | 10 um, 12 um spine, on the final top | top_route_5 | 5013253 |
| Engine clock skew | <= 80 ps | 104.6 ps SS, 74.6 ps FF routed (open) | engine_cts_3 | 438f736 |
| Hierarchy clock skew | <= 100 ps | 312.4 ps SS, 239.0 ps FF on the final layouts (open; 190.5 / 158.6 ps in top_route_3) | top_route_5, `make final-skew-top` | 5013253 |
| Engine static IR drop at virus load | <= 0.4% | 0.786% VDD, 0.800% VSS (open) | engine_route_1, engine_grid_1 | 438f736 |
| Top static IR drop | <= 2.0% | 0.98% VDD, 1.20% VSS | top_route_5, signoff | 5013253 |
| Engine cells | plan 27,000 | 20,042 synthesized at `GROUPS` = 8 | engine_placement_1 | a37a49e |
| Top cells | plan 14,000 | 19,463 synthesized, 34,890 routed (clock tree, hold and slew repair) | top_route_5 | 5013253 |
| Line and branch coverage | >= 90% | engine 99.4% / 98.6%, top 100% / 99.4%; in CI | bench_1 | 95e9599 |

Figures from placement use ideal clocks and estimated wires, so they are
estimates. Routed figures come from `signoff` runs, whose check lines are
in `runs/signoff_pfe_engine.txt` and `runs/signoff_pfe_top.txt`. Runs are
described in [runs/](runs/runs.rst), and the static drop maps of each rail
are `runs/ir_pfe_engine_*.png` and `runs/ir_pfe_top_*.png` (`make ir-maps`).

## What is closed and what is open

Closed: the specification, interface guide and review table; the Python
reference model and its directed cases; full-size RTL of both levels,
frozen; both benches pass every run on the RTL, with coverage above its
bar in CI and the mutants caught; scan stitched at both levels (the top's
chains run through the engines with lockup latches, are stitched again by
clock leaf after the tree, and shift through every chain of both final
netlists); both levels routed with GDS; the engine's hand-off views (`make
engine-views`: LEF abstract with the M6 bands open and the supply pins cut
into pieces, Liberty at each corner from its own session, netlist, SPEF,
SDC); a flavour-swap ECO stage on the routed engine; the top's static drop;
the own checks of the final layouts (flat timing, clock arrival, utilization,
channels, M6 bands, reset on the netlists, SLVT share, the second IR
window), each shown failing on a planted fault; equivalence of the top's
final netlist with its synthesized netlist and its RTL; the top's detailed
route with no marker.

Open:

- The engine's static drop is twice its 0.4% share, at the virus load and
  in the 64-byte workload window alike (`make final-ir-window`), and 72 of
  its data pins are over the 320 ps slew limit at SS.
- The engine's register skew is 104.6 ps against 80 ps (engine_cts_3).
- The top's timing. The routed clock departs from the tree stage's
  estimate: a spine leg next to the hub is routed 337 um long for 64 um,
  which delays engines 0, 1, 4 and 5 by about 100 ps, and the north strip
  arrives 52 ps ahead of the spine. Routing the clock nets first on layers
  of their own is the next step. The cloned clock gates' enables, fed from
  the `st_valid` ports, and the broadcast router's select paths miss setup
  at SS.
- The top's clocks: port registers up to 112.9 ps from the mean, and
  1,325 register clock pins over 60 ps of slew at TT behind the cloned
  clock gates, which drive 24 registers each and need about half as many.
- The top's data slew (55 pins at SS) and the gate-level scan test, which
  fails on engine 4 after the scan order changed (likely a beat of noise
  left in flight after shifting; not traced).
- `make signoff` ran to its end from a clean checkout of commit 5013253
  (make_signoff_1): both builds, both sign-off runs and the own checks, 14
  steps passing and 6 failing on the misses above (the two sign-off
  verdicts, both skew checks, flat timing and the second IR window).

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
engine-place engine-timing engine-picture engine-views`, `make top-synth
top-floorplan top-place top-cts top-route top-final top-ir-grid`, `make
final-checks ir-maps final-ir-window` on the final layouts and their sign-off runs, and
`make signoff` for everything. Each stage is redone when the content of its
inputs changes. Results go to `build/`, which is never committed.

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

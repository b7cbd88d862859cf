engine_route_15
===============

The engine rebuilt from synthesis in an empty build folder on a new
machine: ``make signoff SIGNOFF_JOBS=14`` in a fresh clone of commit
a679cd3, whose flow is that of commit 8091ffa, at 14 threads (make_signoff_7, its
``build_engine`` step, 20:24 to 22:29, 2 h 5 min). The same command then
went on to the top (make_signoff_7.rst).

Stages
------

Synthesis (20,254 cells), floorplan, placement, tree, global route and
detailed route gave the figures of engine_route_13 and engine_route_14
again, to the last digit: the same tree timing, the same global route
timing, and 325,062 um of wire after a detailed route with no violation
(50 minutes, against 57 in engine_route_14)::

   engine_report: cts timing (ps) setup_slow 20.5, tns_slow 0.0, hold_slow 15.4, setup_fast 269.8, tns_fast 0.0, hold_fast 4.9
   engine_report: global route timing (ps) setup_slow 11.3, tns_slow 0.0, hold_slow 11.7, setup_fast 203.2, tns_fast 0.0, hold_fast 4.9

The buffer ECO placed the same 300 hold buffers in the same three rounds
(hold at FF from -9.2 to 5.8 ps before the new route) and routed every net
again along the kept guides, with no violation and 325,374 um of wire.
There the two builds part: on the new route's extraction the flavour
swap stage read setup 7.9 ps and hold 2.1 ps at FF (engine_route_14:
9.9 and 1.8 ps), and ended after 584 swaps (engine_route_14: 579)::

   eco: routed setup 7.9 ps (slow), hold 2.1 ps (fast), 16.1 ps (slow)
   eco: setup round 0, 3 cells to SLVT setup 12.1 ps (slow), hold 6.1 ps (fast), 23.7 ps (slow)
   eco: after ECO setup 12.1 ps (slow), hold 6.1 ps (fast), 23.7 ps (slow)
   engine_report: final timing (ps) setup_slow 12.1, tns_slow 0.0, hold_slow 23.7, setup_fast 281.5, tns_fast 0.0, hold_fast 5.7
   engine_report: final 24985 cells, cell area 3520 um2, utilization 55.0%

The full detailed route of the buffer ECO is thus where a rebuild at the
same thread count stops repeating, as engine_route_7 against
engine_route_6 had shown; its cause was not traced.

Sign-off
--------

``signoff run signoff/pfe_engine.toml -j 3 --out build/signoff/pfe_engine``
in the clone, beside the top's build (22:30 to 22:48), without
``--record``, so that ``runs/signoff.csv`` keeps the figures of
engine_route_14, which the top was signed off with. It ends in **SIGNOFF
PASS** with 28 checks passing, DRC and LVS among them; the lock check was
not applicable there, since the clone has no locked copy of the limits
beside it (``signoff lock`` in the project's checkout passes). The record
check compared every figure with engine_route_14's recorded ones and
passed (17 of 17)::

   setup/func/SS   0.012093 ns, g_bank[0].u_bank.u_macro/rd_out[43] to u_select.g_entry[3].flags[37]$_DFF_P_/D
   hold/func/FF    0.006089 ns, u_select.g_entry[3].flags[124]$_DFF_P_/QN to u_select.g_entry[2].flags[124]$_DFF_P_/SI
   drop/VDD        0.37014 % (at most 0.6), 2.59 mV
   drop/VSS        0.38771 % (at most 0.6), 2.71 mV
   port_skew/func/SS/clk  0.026112 ns (at most 0.05)
   slew/func/TT    42.777 ps (at most 60); 0 of 3960 pins over
   lines 99.401 %, branches 98.582 %; mutants 30 of 30, control 20 of 20
   figures: die_area_um2=30423 cell_area_um2=3520.4 wire_length_um=3.2537e+05 power_mw=84.748 setup_slack_ns=0.012093 hold_slack_ns=0.006089
   SIGNOFF PASS pfe_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own checks
----------

``make final-skew-engine final-utilization final-m6-bands
final-reset-engine final-vt-engine final-scan-engine final-ir-window``
on that run's layout and parasitics (each in turn, three threads), every
one passing::

   CLOCK SKEW PASS: pfe_engine at SS, TT, FF in func, shift within 80 ps of spread and 40 ps at the ports
     (spread 58.2 / 46.6 / 40.9 ps at SS / TT / FF; port registers within +26.1 ps)
   UTILIZATION PASS: 54.98% of the core, within 52.5% to 55.5% (target 53%)
   M6 BANDS PASS: 11 bands free in 6_final.odb and pfe_engine.lef
   RESET XCHECK PASS: pfe_engine has known control outputs in all 32 cycles after a 4-cycle reset in the netlist final.v
   VT SHARE PASS: SLVT is 7.0% of 24985 cells in 6_final.odb, at most 28%
   SCAN SHIFT PASS: 8 chains of 495, 495, 495, 495, 495, 495, 495, 495 flops in pfe_engine
   IR WINDOW PASS: pfe_engine workload window 1032.5 to 5032.5 ns: VDD 0.450% (3.15 mV), VSS 0.449% (3.14 mV) against 0.6%

The engine is therefore rebuilt by ``make`` from committed files alone and
signed off, with figures within the record check's bounds of
engine_route_14's. No top on engine_route_15 is signed off (see
make_signoff_7.rst).

make_signoff_7
==============

``make signoff SIGNOFF_JOBS=14`` in a fresh clone of commit a679cd3 (the
flow of commit 8091ffa) with an empty build folder, on a new machine, from
20:24. The machine that held make_signoff_6's build folder had been
replaced, so this is the first run of ``make signoff`` that builds both
levels from synthesis at the mended RTL.

Engine
------

The ``build_engine`` step passed after 7,525 s (20:24 to 22:29): the
engine engine_route_15 (engine_route_15.rst). Since the script runs the
level sign-off runs only after the top is built, the engine's sign-off
run and own checks were run by hand in the clone beside the top's build;
both end in pass (SIGNOFF PASS, 28 checks, and all seven own checks of the
engine).

Top
---

The ``build_top`` step began at 22:29 on engine_route_15's views. The
top's tree and global route read, against top_route_17 on
engine_route_14's views::

   make_signoff_7: top_report: cts timing (ps) setup_slow -35.6, tns_slow -1133.1, hold_slow 5.7, hold_tns_slow 0.0, setup_fast 9.7, tns_fast 0.0, hold_fast -0.8, hold_tns_fast -0.8
   top_route_17:   top_report: cts timing (ps) setup_slow -25.2, tns_slow -388.2, hold_slow 6.7, hold_tns_slow 0.0, setup_fast 29.8, tns_fast 0.0, hold_fast 3.8, hold_tns_fast 0.0
   make_signoff_7: top_report: global route timing (ps) setup_slow -54.2, tns_slow -905.1, hold_slow 16.1, hold_tns_slow 0.0, setup_fast 0.0, tns_fast 0.0, hold_fast -14.2, hold_tns_fast -754.4
   top_route_17:   top_report: global route timing (ps) setup_slow -59.8, tns_slow -943.9, hold_slow 8.7, hold_tns_slow 0.0, setup_fast 0.0, tns_fast 0.0, hold_fast -10.6, hold_tns_fast -34.5

The top's placement is timing driven, so new engine views give it a new
placement and tree. The global route ended at 23:19 with 4,006 overflows, 3,151 of them on M6 (top_route_17: 3,664 and 2,757; the detailed route below ends with no violation); the top's detailed
route and ECO stages followed (top_route_17 took about five hours from
its detailed route to its final stage). What they reached is below.

State at 02:17 (this record was written then, with the run still going):
the top's detailed route ended with no violation (34 minutes), and
``make`` went through the clock ECO, buffer ECO, flavour swap, final
clock, final fix and flavour swap stages to the hold patch stage. The
flavour swap stage's last lines read setup -47.0 ps at SS and hold
-12.1 ps at FF on its routed extraction; the hold patch stage, after its
swaps, read setup met at every corner and hold 2.6 / 12.2 / -0.5 ps at SS
/ TT / FF before its four hold buffers were routed. No final stage, no
top sign-off run and no own check of the top had ended then, so this run
signs off nothing at the top; its figures above are the flow's own, not
sign-off's.

The ``build_top`` step then passed after 14,616 s (22:29 to 02:33). In
the hold patch stage, ten clock delay buffers came out in front of seven
gates of north port 0, spine port 0 and spine port 4 whose port registers
lay +40.3 to +48.9 ps from the top's mean arrival at some corner, and 86
cells went one flavour faster on the inputs that lost setup; after five
flavour swaps and four hold buffers, the 18 touched nets were routed
again. The final stage's report (the flow's figures, before sign-off)::

   top_report: final timing (ps) setup_slow 0.0, tns_slow 0.0, hold_slow 15.2, hold_tns_slow 0.0, setup_fast 0.0, tns_fast 0.0, hold_fast -1.3, hold_tns_fast -1.3
   top_report: final clock slow mean 992.1 ps, spread 281.4 ps (748.9 to 1030.3), port registers 1552, worst +38.1 ps at g_port[7].u_north/u_buffer/skid_data[11]$_DFF_P_
   top_report: final 42241 cells, cell area 5731 um2, utilization 86.8%

So the rebuilt top (top_route_20 in the runs table) ends its flow 1.3 ps
short of hold at FF at one endpoint, against top_route_19's +3.4 ps; the
stage had named north port 0's ``out_data[56]`` (-3.4 ps after its clock
edits) as the worst, as in top_route_19, where no cell was left to swap.
The sign-off runs of make_signoff_7 began at 02:33.

Sign-off runs
-------------

``signoff_pfe_engine`` passed after 324 s: SIGNOFF PASS pfe_engine, 27
passed (lock, and record, since ``--record`` wrote the figures, not
applicable in the clone). ``signoff_pfe_top`` (02:38 to 03:08) ended in
**SIGNOFF FAIL**, with 27 checks passing, DRC and LVS among them, and
one failing, slack, at one endpoint::

   fail hold/func/FF: -0.001847 ns (at least 0), st_data[56] to g_port[0].u_north/u_buffer/out_data[56]$_DFF_P_/D; 1 of 14477 endpoints miss, by 0.001847 ns in all
   fail hold/shift/FF: the same endpoint and figure
   setup/func/SS 0 ns (a scan lockup latch that borrows time); hold/func/SS +15.2 ps, hold/func/TT +12.0 ps
   drop/VDD 1.0999 % (at most 1.8); drop/VSS 1.1816 % (at most 1.8)
   port_skew/func/FF/clk 0.039171 ns (at most 0.05); slew/func/TT 37.636 ps (at most 60), 0 of 6319 pins over
   SIGNOFF FAIL pfe_top (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

The check lines are in ``runs/signoff_pfe_top_make_signoff_7.txt``. The
path is the one that set top_route_19's worst hold at FF (+3.5 ps there):
``st_data[56]`` through an OA21 into north port 0's ``out_data[56]``.
The hold patch stage found no setup room for a buffer on it and swapped
its OA21 to RVT (-3.4 to -0.5 ps on unextracted nets); the route of the
touched nets then took it to -1.8 ps. The stage has nothing further to
try on such a path, so the rebuild from committed files misses hold here
by 1.8 ps, and the top is not signed off by this run.

The failing path as sign-off's FF hold report gives it (func): the input
delay is referred to the clock of ``g_port[5].u_spine``'s skid register,
560.8 ps; the data passes six RVT ``BUFx2`` (the input buffer and five
hold buffers), the RVT OA21 and two more RVT ``BUFx2`` and arrives at
684.5 ps; the capture clock reaches ``out_data[56]`` behind
``g_port[0].u_north/u_buffer/u_head_gate/u_cell_clone1`` at 672.4 ps,
and with 8.0 ps of uncertainty and 5.9 ps of hold time the data is
required at 686.3 ps. Every cell on the data path is already of the
slowest flavour. Whether an earlier capture clock for that gate, or a
delay cell in place of a buffer, fits the path's setup at SS was not
tried.

Own checks
----------

The run ended at 03:45 (7 h 21 min from 20:24), with 20 of 22 steps passing::

   make signoff summary
     build_engine         pass  power_pins: VSS on M6 in 506 pieces
     build_top            pass  top_report: final 42241 cells, cell area 5731 um2, utilization 86.8%
     channels             pass  TOP CHANNELS PASS: 13 channels, the widest 12.000 um, limit 12 um
     clock_slew           pass  CLOCK SLEW PASS: no SDC sets a clock slew limit, so no own measurement is needed
     flat_timing          fail  FLAT TIMING FAIL: 2 misses in pfe_top with 8 block parasitics at SS, TT, FF in func, shift, first: func FF: hold WNS -1.
     handoff              pass  HANDOFF CHECK PASS: every engine boundary group within its limit of flat timing, setup at SS and hold at FF
     ir_assembled         pass  IR ASSEMBLED PASS: VDD 1.375% (9.62 mV), worst engine u_engine_5 at 1.130%, top alone at 1.375%; VSS 1.477% (10.34 mV), 
     ir_window            pass  IR WINDOW PASS: pfe_engine workload window 1032.5 to 5032.5 ns: VDD 0.450% (3.15 mV), VSS 0.449% (3.14 mV) against 0.6%,
     m6_bands             pass  M6 BANDS PASS: 11 bands free in 6_final.odb and pfe_engine.lef
     reset_engine         pass  RESET XCHECK PASS: pfe_engine has known control outputs in all 32 cycles after a 4-cycle reset in the netlist final.v
     reset_rtl            pass  RESET XCHECK PASS: pfe_top has known control outputs in all 32 cycles after a 16-cycle reset
     reset_top            pass  RESET XCHECK PASS: pfe_top has known control outputs in all 32 cycles after a 16-cycle reset in the netlist final.v
     scan_engine          pass  SCAN SHIFT PASS: 8 chains of 495, 495, 495, 495, 495, 495, 495, 495 flops in pfe_engine
     scan_top             pass  SCAN SHIFT PASS: 8 chains of 4739, 4747, 4747, 4738, 4745, 4737, 4743, 4739 flops in pfe_top
     signoff_pfe_engine   pass  signoff_all: pfe_engine exit 0, SIGNOFF PASS pfe_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, leve
     signoff_pfe_top      fail  signoff_all: pfe_top exit 1, SIGNOFF FAIL pfe_top (not signed off): 27 passed; failed: slack; not applicable: lock, froz
     skew_engine          pass  CLOCK SKEW PASS: pfe_engine at SS, TT, FF in func, shift within 80 ps of spread and 40 ps at the ports
     skew_top             pass  CLOCK SKEW PASS: pfe_top at SS, TT, FF in func, shift within 100 ps of spread and 40 ps at the ports
     utilization          pass  UTILIZATION PASS: 54.98% of the core, within 52.5% to 55.5% (target 53%)
     vt_design            pass  VT SHARE PASS: SLVT is 5.8% of 242121 cells in 6_final.odb with 8 times 6_final.odb, at most 28%
     vt_engine            pass  VT SHARE PASS: SLVT is 7.0% of 24985 cells in 6_final.odb, at most 28%
     vt_top               pass  VT SHARE PASS: SLVT is 0.3% of 42241 cells in 6_final.odb, at most 28%
   20 passed, 2 failed (logs in build/signoff_all)

The two failing steps are the top sign-off run and flat timing, both on
the same endpoint: flat timing reads hold -1.8 ps at FF in func and
shift (1 endpoint). Every other own check passes on the rebuilt layouts,
the hierarchy's clock skew and port registers within 40 ps among them;
the assembled drop is 1.375% VDD / 1.477% VSS at 1.25 times the virus
load (limit 3%).

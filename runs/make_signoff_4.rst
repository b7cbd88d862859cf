make_signoff_4
==============

``make signoff SIGNOFF_JOBS=12`` in a fresh clone of commit 76004b3 that
stood beside the locked limits, whose ``build`` was linked to the kept
build folder, from 12:44 to 14:33 (1 h 49 min). As in make_signoff_3, make
found every stage of both levels current by the content of its inputs and
kept engine_route_7 and top_route_16. The sign-off runs compared the
locked limits (``lock`` passes at both levels, which make_signoff_3 could
not compare), and the run added the hand-off views and their comparison
with flat timing (the ``handoff`` step, 1,269 s):

::

   === signoff_pfe_engine: pass after 512 s
   signoff_all: pfe_engine exit 0, SIGNOFF PASS pfe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   === signoff_pfe_top: pass after 3019 s
   signoff_all: pfe_top exit 0, SIGNOFF PASS pfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   make signoff summary
     build_engine         pass  engine-views: inputs unchanged, kept
     build_top            pass  
     channels             pass  TOP CHANNELS PASS: 13 channels, the widest 12.000 um, limit 12 um
     clock_slew           pass  CLOCK SLEW PASS: no SDC sets a clock slew limit, so no own measurement is needed
     flat_timing          pass  FLAT TIMING PASS: no negative setup or hold slack in pfe_top with 8 block parasitics at SS, TT, FF in func, shift
     handoff              pass  HANDOFF CHECK PASS: every engine boundary group within its limit of flat timing, setup at SS and hold at FF
     ir_assembled         pass  IR ASSEMBLED PASS: VDD 1.302% (9.11 mV), worst engine u_engine_5 at 1.131%, top alone at 1.302%; VSS 1.359% (9.51 mV), w
     ir_window            pass  IR WINDOW PASS: pfe_engine workload window 1032.5 to 5032.5 ns: VDD 0.450% (3.15 mV), VSS 0.449% (3.14 mV) against 0.6%,
     m6_bands             pass  M6 BANDS PASS: 11 bands free in 6_final.odb and pfe_engine.lef
     reset_engine         pass  RESET XCHECK PASS: pfe_engine has known control outputs in all 32 cycles after a 4-cycle reset in the netlist final.v
     reset_rtl            pass  RESET XCHECK PASS: pfe_top has known control outputs in all 32 cycles after a 16-cycle reset
     reset_top            pass  RESET XCHECK PASS: pfe_top has known control outputs in all 32 cycles after a 16-cycle reset in the netlist final.v
     scan_engine          pass  SCAN SHIFT PASS: 8 chains of 492, 493, 493, 493, 492, 493, 493, 493 flops in pfe_engine
     scan_top             pass  SCAN SHIFT PASS: 8 chains of 4721, 4722, 4725, 4729, 4715, 4730, 4723, 4726 flops in pfe_top
     signoff_pfe_engine   pass  signoff_all: pfe_engine exit 0, SIGNOFF PASS pfe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, fa
     signoff_pfe_top      pass  signoff_all: pfe_top exit 0, SIGNOFF PASS pfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     skew_engine          pass  CLOCK SKEW PASS: pfe_engine at SS, TT, FF in func, shift within 80 ps of spread and 40 ps at the ports
     skew_top             pass  CLOCK SKEW PASS: pfe_top at SS, TT, FF in func, shift within 100 ps of spread and 40 ps at the ports
     utilization          pass  UTILIZATION PASS: 54.85% of the core, within 52.5% to 55.5% (target 53%)
     vt_design            pass  VT SHARE PASS: SLVT is 7.5% of 239404 cells in 6_final.odb with 8 times 6_final.odb, at most 28%
     vt_engine            pass  VT SHARE PASS: SLVT is 9.0% of 24929 cells in 6_final.odb, at most 28%
     vt_top               pass  VT SHARE PASS: SLVT is 0.2% of 39972 cells in 6_final.odb, at most 28%
   22 passed, 0 failed (logs in build/signoff_all)

Both levels end in SIGNOFF PASS, and every own check passes. The figures
equal those of the recorded runs on engine_route_7 and top_route_16 and of
make_signoff_3: engine setup +4.7 ps at SS and hold +3.1 ps at FF; top
setup 0.0 ps (a borrowing lockup latch) and hold +6.1 ps at FF; static
drop 0.37% / 0.40% in the engine and 1.04% / 1.09% at the top (VDD /
VSS); the top's clock slew 34.7 ps and port skew 34.7 ps; power 85.19 mW
an engine and 719.5 mW in all. Flat timing reads hold +11.5 / +6.5 /
+3.1 ps at SS / TT / FF with setup met; the hierarchy's register spread
is 95.0 / 80.0 / 82.0 ps; the comparison of the top timed on the engine's
hand-off views with flat timing gives the same 112 groups as handoff_5.
The figures that the runs recorded in ``runs/signoff.csv`` are unchanged.

Not part of the run: a rebuild from synthesis. The signed-off layouts
were made stage by stage (engine_route_6 and engine_route_7,
top_route_15 and top_route_16), and this run only found their inputs
current.

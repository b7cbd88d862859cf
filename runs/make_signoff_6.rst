make_signoff_6
==============

``make signoff SIGNOFF_JOBS=14`` in the kept build folder, from the
checkout at commit 8091ffa, from 18:45 to 20:10 (1 h 25 min). make found
engine_route_14 and top_route_19 current by the content of their inputs
and kept them.

::

   === signoff_pfe_engine: pass after 296 s
   signoff_all: pfe_engine exit 0, SIGNOFF PASS pfe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   === signoff_pfe_top: pass after 2406 s
   signoff_all: pfe_top exit 0, SIGNOFF PASS pfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   make signoff summary
     build_engine         pass  engine-views: inputs unchanged, kept
     build_top            pass  
     channels             pass  TOP CHANNELS PASS: 13 channels, the widest 12.000 um, limit 12 um
     clock_slew           pass  CLOCK SLEW PASS: no SDC sets a clock slew limit, so no own measurement is needed
     flat_timing          pass  FLAT TIMING PASS: no negative setup or hold slack in pfe_top with 8 block parasitics at SS, TT, FF in func, shift
     handoff              pass  HANDOFF CHECK PASS: every engine boundary group within its limit of flat timing, setup at SS and hold at FF
     ir_assembled         pass  IR ASSEMBLED PASS: VDD 1.379% (9.65 mV), worst engine u_engine_5 at 1.128%, top alone at 1.379%; VSS 1.407% (9.85 mV), w
     ir_window            pass  IR WINDOW PASS: pfe_engine workload window 1032.5 to 5032.5 ns: VDD 0.450% (3.15 mV), VSS 0.449% (3.14 mV) against 0.6%,
     m6_bands             pass  M6 BANDS PASS: 11 bands free in 6_final.odb and pfe_engine.lef
     reset_engine         pass  RESET XCHECK PASS: pfe_engine has known control outputs in all 32 cycles after a 4-cycle reset in the netlist final.v
     reset_rtl            pass  RESET XCHECK PASS: pfe_top has known control outputs in all 32 cycles after a 16-cycle reset
     reset_top            pass  RESET XCHECK PASS: pfe_top has known control outputs in all 32 cycles after a 16-cycle reset in the netlist final.v
     scan_engine          pass  SCAN SHIFT PASS: 8 chains of 495, 495, 495, 495, 495, 495, 495, 495 flops in pfe_engine
     scan_top             pass  SCAN SHIFT PASS: 8 chains of 4740, 4737, 4747, 4747, 4747, 4738, 4736, 4743 flops in pfe_top
     signoff_pfe_engine   pass  signoff_all: pfe_engine exit 0, SIGNOFF PASS pfe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, fa
     signoff_pfe_top      pass  signoff_all: pfe_top exit 0, SIGNOFF PASS pfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     skew_engine          pass  CLOCK SKEW PASS: pfe_engine at SS, TT, FF in func, shift within 80 ps of spread and 40 ps at the ports
     skew_top             pass  CLOCK SKEW PASS: pfe_top at SS, TT, FF in func, shift within 100 ps of spread and 40 ps at the ports
     utilization          pass  UTILIZATION PASS: 54.98% of the core, within 52.5% to 55.5% (target 53%)
     vt_design            pass  VT SHARE PASS: SLVT is 5.8% of 239905 cells in 6_final.odb with 8 times 6_final.odb, at most 28%
     vt_engine            pass  VT SHARE PASS: SLVT is 7.0% of 24985 cells in 6_final.odb, at most 28%
     vt_top               pass  VT SHARE PASS: SLVT is 0.2% of 40025 cells in 6_final.odb, at most 28%
   22 passed, 0 failed (logs in build/signoff_all)

Both levels end in SIGNOFF PASS, and every own check passes. The
engine's figures equal those of engine_route_14's recorded run (setup
+3.8 ps at SS, hold +7.0 ps at FF, static drop 0.37% VDD / 0.39% VSS,
84.7 mW); the top's are in runs/top_route_19.rst. Both runs wrote their
figures to ``runs/signoff.csv``.

Not part of the run: a rebuild from an empty build folder. engine_route_14
was made from engine_route_13's placement and tree, and top_route_19 from
top_route_17's stages through the flavour swaps, each stage in the kept
build folder.

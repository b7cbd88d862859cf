make_signoff_3
==============

``make signoff SIGNOFF_JOBS=12`` in a fresh clone of commit 2b4df5b at
``/var/cache/signoff-clone``, whose ``build`` was linked to the kept build
folder, from 11:17 to 12:40 (1 h 23 min). Commit 2b4df5b made the top's
stage hashes name the engine views by their paths inside the checkout: with
the absolute paths that they named before, a checkout at another place
would have redone the top from synthesis. Each top stamp had first been
checked current under the old hash in the working checkout; the clone then
found every stage of both levels current by content, so make kept the
builds that the recorded runs signed off, engine_route_7 and top_route_16:

::

   === build_engine: pass after 1 s
   === build_top: pass after 1 s
   === signoff_pfe_engine: pass after 499 s
   signoff_all: pfe_engine exit 0, SIGNOFF PASS pfe_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   === signoff_pfe_top: pass after 2781 s
   signoff_all: pfe_top exit 0, SIGNOFF PASS pfe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   make signoff summary
     build_engine         pass  engine-views: inputs unchanged, kept
     build_top            pass
     channels             pass  TOP CHANNELS PASS: 13 channels, the widest 12.000 um, limit 12 um
     clock_slew           pass  CLOCK SLEW PASS: no SDC sets a clock slew limit, so no own measurement is needed
     flat_timing          pass  FLAT TIMING PASS: no negative setup or hold slack in pfe_top with 8 block parasitics at SS, TT, FF in func, shift
     ir_assembled         pass  IR ASSEMBLED PASS: VDD 1.302% (9.11 mV), worst engine u_engine_5 at 1.131%, top alone at 1.302%; VSS 1.359% (9.51 mV), w
     ir_window            pass  IR WINDOW PASS: pfe_engine workload window 1032.5 to 5032.5 ns: VDD 0.450% (3.15 mV), VSS 0.449% (3.14 mV) against 0.6%,
     m6_bands             pass  M6 BANDS PASS: 11 bands free in 6_final.odb and pfe_engine.lef
     reset_engine         pass  RESET XCHECK PASS: pfe_engine has known control outputs in all 32 cycles after a 4-cycle reset in the netlist final.v
     reset_rtl            pass  RESET XCHECK PASS: pfe_top has known control outputs in all 32 cycles after a 16-cycle reset
     reset_top            pass  RESET XCHECK PASS: pfe_top has known control outputs in all 32 cycles after a 16-cycle reset in the netlist final.v
     scan_engine          pass  SCAN SHIFT PASS: 8 chains of 492, 493, 493, 493, 492, 493, 493, 493 flops in pfe_engine
     scan_top             pass  SCAN SHIFT PASS: 8 chains of 4721, 4722, 4725, 4729, 4715, 4730, 4723, 4726 flops in pfe_top
     signoff_pfe_engine   pass  signoff_all: pfe_engine exit 0, SIGNOFF PASS pfe_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, leve
     signoff_pfe_top      pass  signoff_all: pfe_top exit 0, SIGNOFF PASS pfe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, re
     skew_engine          pass  CLOCK SKEW PASS: pfe_engine at SS, TT, FF in func, shift within 80 ps of spread and 40 ps at the ports
     skew_top             pass  CLOCK SKEW PASS: pfe_top at SS, TT, FF in func, shift within 100 ps of spread and 40 ps at the ports
     utilization          pass  UTILIZATION PASS: 54.85% of the core, within 52.5% to 55.5% (target 53%)
     vt_design            pass  VT SHARE PASS: SLVT is 7.5% of 239404 cells in 6_final.odb with 8 times 6_final.odb, at most 28%
     vt_engine            pass  VT SHARE PASS: SLVT is 9.0% of 24929 cells in 6_final.odb, at most 28%
     vt_top               pass  VT SHARE PASS: SLVT is 0.2% of 39972 cells in 6_final.odb, at most 28%
   21 passed, 0 failed (logs in build/signoff_all)

Both levels end in SIGNOFF PASS and every own check passes. The sign-off
runs count one check fewer than the recorded runs in the working checkout
(engine 28, top 29): ``lock`` was not applicable, since the clone stood
where no locked limits lie beside it ("nothing was compared"). The figures
that the runs recorded in ``runs/signoff.csv`` equal those of the recorded
runs on engine_route_7 and top_route_16. make_signoff_4 repeats the run in
a clone that stands beside the locked limits.

Not part of this run: the hand-off views and their check, which the next
commit adds to ``make signoff`` (handoff_5 ran them on the same builds).

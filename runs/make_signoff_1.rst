make_signoff_1
==============

The first ``make signoff`` run to its end, from a clean clone of commit
5013253 with its own build folder, started as ``taskset -c 0-7 make
signoff SIGNOFF_JOBS=6``. A first start on commit 9c09397 built the engine
(1 h 38 min) and was stopped in the top's route stage, when the hold repair
on the global route did not end; the clone was then moved to 5013253 and
the run started again, and the engine stages were kept because their
inputs had not changed. The top it built is top_route_5.

::

   make signoff summary
     build_engine         pass
     build_top            pass
     channels             pass
     clock_slew           pass  CLOCK SLEW PASS: no SDC sets a clock slew limit, so no own measurement is needed
     flat_timing          fail
     ir_window            fail
     m6_bands             pass
     reset_engine         pass
     reset_rtl            pass
     reset_top            pass
     scan_engine          pass
     scan_top             pass
     signoff_pfe_engine   fail  signoff_all: pfe_engine exit 0, SIGNOFF OPEN pfe_engine (not signed off): 25 passed; open: ir, electrical; ...
     signoff_pfe_top      fail  signoff_all: pfe_top exit 1, SIGNOFF FAIL pfe_top (not signed off): 22 passed; failed: gatesim, routing; ...
     skew_engine          fail
     skew_top             fail
     utilization          pass
     vt_design            pass
     vt_engine            pass
     vt_top               pass
   14 passed, 6 failed (logs in build/signoff_all)

The failing own checks read, from their logs:

::

   FLAT TIMING FAIL: 7 misses in pfe_top with 8 block parasitics at SS, TT, FF in func, shift, first: func FF: hold WNS -109.5 ps, TNS -42238.3 ps, 1274 failing endpoints
   IR WINDOW FAIL: pfe_engine workload window 1032.5 to 5032.5 ns: VDD 0.786% (5.50 mV), VSS 0.806% (5.64 mV) against 0.4%
   CLOCK SKEW FAIL: 4 misses in pfe_engine at SS, TT, FF in func, shift, first: func SS: register spread 104.6 ps over 80 ps
   CLOCK SKEW FAIL: 44 misses in pfe_top at SS, TT, FF in func, shift, first: func FF: register spread 239.0 ps over 100 ps

The two sign-off runs give the same verdicts as the recorded ones, except
that the lock check was not applicable in the clone (25 and 22 checks pass
instead of 26 and 23). The summary printed make's last line for most
steps, so the figures above were taken from each step's log; the script
now prints each log's last line that make did not write. The whole run,
from its second start, took 3 hours 15 minutes of wall time, 97 minutes of it
the top's build.

engine_route_3
==============

The engine rebuilt from synthesis in a fresh build folder with commit
012f9d3 and 14 threads (``make engine-views``), then signed off. A second
build of the same routed database took the buffer ECO with the clock step
of commit 2123516 (engine_route_4). The buffer ECO script gained that
step after this build. The flow leaves the step out, and by reading the
script the edits it makes without the step are those of this build, but
that was not confirmed by a rebuild; its hash changed, so make redoes the
buffer ECO and the stages after it on this build folder. The build used
14 threads, and a rebuild with the flow's default of 6 may differ in
detail.

Two short runs failed on the way. The sign-off IR check, pointed at the
tree-stage database to judge the grid before routing, stopped with
"extraction found no routed net", so the grid was first judged in the
sign-off run below. The development top of this session (placement and
tree on the placed engine's abstract, 1 thread) checked the new scan
stitch: 64 lockup latches and 64 pin buffers, each buffer within 3.9 um
of its engine pin after legalization. An earlier build of this grid, on the previous machine, stopped in
detailed route when that machine was stopped; its figures up to global
route were the same as this build's.

Changes against engine_route_2
------------------------------

- Grid (``flow/pfe_engine/pdn.tcl``): one M5 strap pair at each bank row
  end that lies more than 3.5 um from the nearest logic pair on its side.
  Two row ends qualify, the left end of the pin channel between banks 13
  and 12 (pair at x = 67.390 um, 4.34 um from a logic pair) and the right
  end of the channel between banks 9 and 8 (x = 167.658 um, 4.74 um).
  engine_route_2's worst nodes lay at these two row ends (5.97 mV VDD at
  67.3, 62.1 um; 4.75 mV VSS at 167.56, 48.0 um).
- Repair margins back to 20% (slew) and 5 ps (hold) after the trials of
  engine_margins_1.
- The buffer ECO stage (``flow/common/eco_route.tcl``, commit e75b873) on
  the routed database before the flavour swaps.

Figures
-------

::

   engine_report: cts timing (ps) setup_slow 33.8, tns_slow 0.0, hold_slow 7.7, setup_fast 274.0, tns_fast 0.0, hold_fast 4.9
   engine_report: global route timing (ps) setup_slow -20.8, tns_slow -20.8, hold_slow 10.3, setup_fast 153.7, tns_fast 0.0, hold_fast 1.8
   engine_report: global route clock slow mean 337.0 ps, spread 83.1 ps (313.3 to 396.3)
   eco_route: routed setup -10.7 ps (slow), hold -7.1 ps (fast), 9.2 ps (slow), 23 pins over the slew limit
   eco_route: hold round 2, 6 buffers, 0 pins skipped setup -10.7 ps (slow), hold 1.3 ps (fast), 11.8 ps (slow), 23 pins over the slew limit
   eco_route: net5327 split, 39 of 78 loads behind eco_slew_0
   eco_route: 108 hold buffers, 1 slew buffers
   eco: after ECO setup 6.3 ps (slow), hold 3.0 ps (fast), 11.8 ps (slow)
   engine_report: final clock slow mean 300.6 ps, spread 69.2 ps (279.2 to 348.4)
   engine_report: final clock fast mean 168.7 ps, spread 60.1 ps (153.8 to 213.9)
   engine_report: final 24844 cells, cell area 3476 um2, utilization 54.8%

Global route ended with no overflow. Detailed route took 51 min with 14
threads and ended with no violation; the buffer ECO's detailed route of its
192 nets took 29 min and ended with none.

Sign-off
--------

``signoff run signoff/pfe_engine.toml --record`` on this build first ended
in SIGNOFF FAIL with 24 checks passing, DRC and LVS among them: three of
the four failing checks failed only because their rows in
``signoff/pending`` had nothing left to cover, while their items passed.
With those rows taken out and a row for the clock slew added (commit
ca76d3e), the same run on the same build ended in SIGNOFF OPEN with 27
checks passing and clocks open (runs/signoff_pfe_engine.txt). The own
checks on it pass: register spread 69.2 / 64.5 / 62.9 ps at SS / TT / FF
(``make final-skew-engine``), the 64-byte workload window 0.450% and
0.449% (``make final-ir-window``), utilization 54.83% and SLVT 9.0%.

=============================  =================  =================  ==========
Figure                         engine_route_2     engine_route_3     Limit
=============================  =================  =================  ==========
Static drop VDD / VSS          0.852% / 0.840%    0.371% / 0.404%    0.6%
Worst node                     67.3, 62.1 um      75.7, 64.5 um
                               (VDD)              (VDD), 69.6, 63.7
                                                  um (VSS)
Setup SS                       +6.6 ps            +6.3 ps            0
Hold FF                        -2.4 ps            +3.0 ps            0
Data slew, worst pin           324.9 ps (FF),     302.6 ps (FF),     320 ps
                               15 pins over       none over
Clock slew at TT               met                85.6 ps, 33        60 ps
                                                  register clock
                                                  pins (fail)
Register spread SS / FF        65.3 / 40.1 ps     69.2 / 60.1 ps     80 ps
(final report)
Power at the virus load (TT)   85.3 mW            85.2 mW
=============================  =================  =================  ==========

The clock slew miss lies on six leaf nets of the ``u_select`` entry clock
gates (entries 2, 4 and 7). Each leaf buffer, a ``BUFx12_ASAP7_75t_L``
near 189.6, 17.1 um at the context macro's lower left corner, drives a
dummy load beside it and five or six registers about 60 um away, at
216 to 224, 64 to 72 um beyond the macro, so the registers see the slow
edge of the long wire. The tree placed the buffers there; engine_route_2's
tree did not.

The top of top_route_8 was built on this build's views.

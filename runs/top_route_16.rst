top_route_16
============

top_route_15's route (placement, tree and route kept) taken again by
``make top-final top-routed-picture`` in the build folder from the clock
ECO stage on, with the flow of commit 3215cd0: the clock ECO stage now
unlocks the cells that its slew repair sizes (commit 9dcb9fd), and a hold
patch stage follows the flavour swaps (commits ba324a1, 3215cd0). The
clock ECO stage ran at eight threads; ``make`` was then stopped between
stages and started again, so that it read the changed makefile, and the
stages after it ran at eleven (``TOP_ECO_CORES``), with the final stage
at eight. From 05:27 to 09:30.

Stages
------

From the stage logs::

   eco_clock: 24 buffers added, 0 taken out
   eco_clock: 5 cells sized by slew repair, free to move in the legalization
   eco_route: 0 clock buffers, 495 hold buffers, 5 slew buffers
   eco: after ECO setup -9.3 ps (slow), hold -4.6 ps (fast), 3.8 ps (slow)
   eco_final: 6 clock buffers added in front of 6 engines and 0 register groups, 0 taken out, 43 delay buffers made RVT in front of 19 groups
   eco_final: routed setup / hold (ps) slow -15.5 / 0.2, typical 0.0 / 6.4, fast 0.0 / -6.5; 12 pins over the slew limit
   eco_final: 220 slew buffers
   eco_final: hold round 2, 1 endpoints under target, 2 buffers at 1 pins, 0 endpoints without setup room setup / hold (ps) slow 0.0 / 16.0, typical 0.0 / 13.8, fast 0.0 / 12.0; 0 pins over the slew limit
   eco_final: 1386 hold buffers
   eco_swap: routed setup / hold (ps) slow -3.5 / 15.1, typical 0.0 / 14.2, fast 0.0 / -9.6; 3 pins over the slew limit
   eco_swap: slew, 2 drivers of nets over the limit, 2 one flavour faster setup / hold (ps) slow 0.0 / 15.1, typical 0.0 / 11.7, fast 0.0 / -1.8; 0 pins over the slew limit
   eco_swap: 143 flavour swaps
   eco_patch: routed setup / hold (ps) slow 0.0 / 15.1, typical 0.0 / 11.7, fast 0.0 / -1.8; 0 pins over the slew limit
   eco_patch: 29 endpoints under target, 0 without setup room
   eco_patch: 29 hold buffers
   top_report: final timing (ps) setup_slow 0.0, tns_slow 0.0, hold_slow 15.1, hold_tns_slow 0.0, setup_fast 0.0, tns_fast 0.0, hold_fast 6.1, hold_tns_fast 0.0
   top_report: final 39972 cells, cell area 5537 um2, utilization 86.8%

As in top_route_15, the fix step brought every endpoint to its hold
target before its route, and that route (every net but the kept clock
nets) moved hold at FF to -9.6 ps; the swaps brought it to -1.8 ps at
north port 3's path into the spine's ``skid_data[134]`` (top_route_15:
``skid_data[137]``, -3.5 ps). Which wires of that path make the change
after the route (its data nets, or the kept clock wires, which the router
also moves) was not traced; the patch stage mends the result, not that
cause. The patch stage put one BUFx2 on each of
the 29 paths under its targets (that endpoint and 28 engine stream
inputs under 20 ps) and routed their 58 nets alone, from 161 violations
after the router's first pass to none, in 18.5 minutes. The clock ECO
stage's legalization moved the five sized cells, and ``check_placement``
passes on its database and on the patch stage's.

Before the sign-off run, the patch stage's database was extracted and
read by that stage's own script (dry run)::

   eco_patch: routed setup / hold (ps) slow 0.0 / 15.1, typical 0.0 / 11.7, fast 0.0 / 6.1; 0 pins over the slew limit
   eco_patch: 0 endpoints under target, 0 without setup room

The layout picture ``runs/top_routed.png`` is top_route_16's.

Sign-off
--------

``signoff run signoff/pfe_top.toml --record -j 11 --out
build/signoff/pfe_top`` (cores 0 to 10, 09:33 to 10:22), from the
checkout at commit bb5d0c7, with engine_route_7's views and recorded
run::

   PASS  placement    4 of 4 items passed, 71 s
   PASS  electrical   13 of 13 items passed, 206 s
   PASS  slack        30 of 30 items passed, 207 s
   PASS  clocks       10 of 10 items passed, 1004 s
   PASS  ir           2 of 2 items passed, 1148 s
   PASS  drc          3 of 3 items passed, 2731 s
   SIGNOFF PASS pfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check passes: setup is met in func and shift at SS, TT and FF (the
worst, 0.0 ps at SS, is a scan lockup latch that borrows time; shift mode
has 4.24 ns at SS), hold is +15.1 / +12.3 / +6.1 ps at SS / TT / FF, no
pin is over the slew limit, clock slew at most 34.7 ps, the port
registers within 34.7 ps of the mean; IR 7.61 mV (1.09%) at most, DRC and
LVS clean, 39,972 cells, 719.5 mW at the virus load. The run wrote its 15
figures to ``runs/signoff.csv``; its check lines are in
``runs/signoff_pfe_top.txt``. A run limited to the timing checks (``--only
timing -j 4 --out build/signoff_t16/pfe_top``, cores 11 to 14) ran beside
it and read the same slack; the own checks below read its parasitics and
netlist.

Own checks
----------

``make -k final-skew-top final-timing`` and ``make -k final-channels
final-vt-top final-vt-design final-reset-top final-scan-top`` (with
``FINAL_TOP_RUN`` the timing run's folder, cores 11 to 14), then ``make
final-ir-assembled`` on the two recorded runs::

   CLOCK SKEW PASS: pfe_top at SS, TT, FF in func, shift within 100 ps of spread and 40 ps at the ports
   FLAT TIMING PASS: no negative setup or hold slack in pfe_top with 8 block parasitics at SS, TT, FF in func, shift
   TOP CHANNELS PASS: 13 channels, the widest 12.000 um, limit 12 um
   VT SHARE PASS: SLVT is 0.2% of 39972 cells in 6_final.odb, at most 28%
   VT SHARE PASS: SLVT is 7.5% of 239404 cells in 6_final.odb with 8 times 6_final.odb, at most 28%
   RESET XCHECK PASS: pfe_top has known control outputs in all 32 cycles after a 16-cycle reset in the netlist final.v
   SCAN SHIFT PASS: 8 chains of 4721, 4722, 4725, 4729, 4715, 4730, 4723, 4726 flops in pfe_top
   IR ASSEMBLED PASS: VDD 1.302% (9.11 mV), worst engine u_engine_5 at 1.131%, top alone at 1.302%; VSS 1.359% (9.51 mV), worst engine u_engine_1 at 1.158%, top alone at 1.359%; at 1.25 times the virus power, against 3% (21.0 mV)

The registers across the hierarchy spread over 95.0 / 80.0 / 82.0 ps at
SS / TT / FF, the port registers stand -34.3 / +24.0 / +26.5 ps from the
mean, and flat timing reads hold +11.5 / +6.5 / +3.1 ps at SS / TT / FF
with setup met. The flat-timing pending row is removed. The engine's own
checks are engine_route_7's (runs/engine_route_7.rst). ``make
handoff-check`` was not run again on this top (handoff_3 is top_route_15's).

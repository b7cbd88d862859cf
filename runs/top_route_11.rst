top_route_11
============

top_route_10's build taken again from its buffer ECO with commit d9d80ab
(``make top-final top-routed-picture TOP_CORES=11``, from 05:44), whose
full route keeps the wires of the clock nets that the ECO does not change
(``ECO_KEEP_CLOCK_WIRES``). The stages before it, and so the clock ECO's
database, are top_route_10's.

::

   eco_route: after the edits (new nets unextracted) setup -30.7 ps (slow), hold -2.8 ps (fast), 5.1 ps (slow), 16 pins over the slew limit
   eco_route: wires of 31706 nets removed, guides kept
   eco_route: wires of 6320 clock nets kept
   eco: routed setup -32.7 ps (slow), hold -15.3 ps (fast), 4.2 ps (slow)
   eco: after ECO setup -32.7 ps (slow), hold -6.5 ps (fast), 4.2 ps (slow)
   top_report: final timing (ps) setup_slow -26.4, tns_slow -136.6, hold_slow -0.6, hold_tns_slow -0.6, setup_fast 0.0, tns_fast 0.0, hold_fast -6.5, hold_tns_fast -47.6
   top_report: final clock slow engine pins (ps) 0 675.5, 1 688.2, 2 627.7, 3 620.7, 4 675.4, 5 688.0, 6 627.6, 7 620.6, tree path 226.7 to 309.3, middle -14.0 ps from the top's mean
   top_report: final clock slow hierarchy 759.5 to 997.5 ps, skew 238.0 ps

The edits were the same as top_route_10's (286 hold buffers, 13 slew
buffers, 41 cells sized for setup), and the route along the kept guides
took 46 minutes and ended with no violation. The engines' clock pins now
keep the arrivals on which hold was repaired (675.5 and 688.2 ps for the
west engines, against 709.0 and 721.3 ps in top_route_10), and hold at FF
after the flavour swaps is -6.5 ps against -22.3 ps; the final report's
hierarchy spread is 238.0 ps against 262.0 ps. Hold at FF on the routed
wires (-15.3 ps) is still worse than the ECO's -2.8 ps with its new nets
unextracted, so part of the loss comes from the data nets' new routes.

Sign-off for parasitics, slack, clocks and electrical only (``signoff run
signoff/pfe_top.toml --only lock,parasitics,slack,clocks,electrical -j 10
--out build/signoff/pfe_top_b``, from the checkout at commit 2e6afb6 or
later, without ``--record``)::

   fail setup/func/SS: -0.025613 ns, st_valid[4] to g_port[4].u_north/u_buffer/u_head_gate/u_cell/ENA; 8 of 14483 endpoints miss
   fail hold/func/TT: -0.00212 ns, st_data[293] to g_port[2].u_north/u_buffer/skid_data[37]$_DFF_P_/D; 7 of 14483 endpoints miss
   fail hold/func/FF: -0.006507 ns, g_port[3].u_north/u_buffer/out_data[137]$_DFF_P_/QN to g_port[3].u_spine/u_buffer/skid_data[137]$_DFF_P_/D; 41 of 14483 endpoints miss
   fail slew/func/SS: 19 pins over; worst scan_lockup_chain3_before_u_engine_5/D 0.5248 ns (at most 0.32)

Against top_route_10's sign-off: setup -25.6 ps against -28.2 ps (the
same north clock-gate enables), hold at FF -6.5 ps at 41 endpoints
against -22.3 ps at 507, and 19 slew pins at SS against 20. Clocks pass
(port registers within 43.1 ps of the mean at SS, clock slew 45.7 ps at
TT); the run ends in SIGNOFF PARTIAL, open on slack and electrical. The own
checks (skew, flat timing) and DRC were not run on this build.

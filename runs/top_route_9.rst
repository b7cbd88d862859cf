top_route_9
===========

The top rebuilt from placement in the build folder of top_route_8
(``make top-final top-routed-picture``), on the views of engine_route_3,
with the flow of commit 7746a88 up to the clock ECO (8 threads) and of
commit 7700609 from the buffer ECO on (13 threads). It tests four changes
made for the causes that top_route_8 named:

- the lockup latch of each scan chain stands beside the engine's
  ``scan_in`` pin on the engine's clock net and drives the pin, so that the
  long wire from the launching side lies on the full cycle in front of the
  latch (top_route_8: -139.1 ps at SS from a latch at the launching engine
  into engine 3's ``scan_in``);
- the tree's register leaves are cut until each spreads over at most 40 um
  (top_route_8: a leaf of 20 spine registers over 181 um gave 157.6 ps of
  clock slew at TT);
- the clock ECO aims every register tap at the engines' registers (clock
  pin on the extracted wires plus the middle of the view's tree path) and
  takes the tree's delay buffers out in front of a late tap (top_route_8
  delayed every tap to the latest one);
- the buffer ECO first sizes cells on setup paths on the extracted wires,
  repairs hold at both corners with up to 1,000 endpoints a round, and puts
  a slew split's buffer halfway along a net whose far loads lie over 50 um
  away.

Stages
------

::

   scan_stitch: 64 lockup latches beside the engines' scan_in pins, 64622 um of stitch in all, longest hop 311.3 um (u_engine_4/scan_out[6] to scan_out[6])
   scan_order: 6255 flops on 721 clock leaves in chains of 777, 782, 783, 784, 786, 777, 784, 782, 5534 hops within a leaf, 64 old scan buffers removed
   top_report: cts timing (ps) setup_slow -26.2, tns_slow -327.2, hold_slow 15.1, hold_tns_slow 0.0, setup_fast 28.8, tns_fast 0.0, hold_fast 4.1, hold_tns_fast 0.0
   top_report: cts clock slow mean 833.4 ps, spread 193.3 ps (665.6 to 858.9), port registers 2337, worst -27.4 ps at g_port[0].u_north/u_buffer/out_data[53]$_DFF_P_
   top_report: global route timing (ps) setup_slow -78.0, tns_slow -746.4, hold_slow 4.0, hold_tns_slow 0.0, setup_fast 35.8, tns_fast 0.0, hold_fast -14.8, hold_tns_fast -141.5
   top_report: global route clock slow engine pins (ps) 0 575.3, 1 583.6, 2 582.4, 3 571.8, 4 575.0, 5 583.1, 6 582.2, 7 571.4, tree path 226.8 to 328.3, middle -2.3 ps from the top's mean

Global route kept 3,174 overflows (2,361 on M6), at the router in the
spine's centre as before (top_route_8: 3,261); detailed route took 46
minutes and ended clean. At global route the worst setup path ran from
``st_valid[0]`` to the enable of a north-strip clock-gate clone (-78.0 ps
at SS): the port's 500 ps input delay counts from a reference register's
clock, which arrives about 100 ps after the clone's own clock (the clone
drives its registers through its own delay), and the enable fans out over
the strip through two wire buffers. The scan paths into the engines now
lie behind the latch; the latches' inputs had 36 to 72 ps of slack at
global route.

The clock ECO
-------------

::

   eco_clock: u_engine_1 clock pin 629.7 ps (slow), 403.8 ps (fast), registers at 931.3 ps
   eco_clock: target 918.2 ps, the mean of the engines' registers (tree path 226.8 to 328.3 ps slow)
   eco_clock: clktap_341 127.6 ps early, 5 buffers in front
   eco_clock: 33 buffers added, 0 taken out

On the extracted wires the engines' clock pins arrived at 608.6 to 629.7
ps at SS, 35 to 45 ps later than at global route, so the engines'
registers sat at 906 to 931 ps and every register tap (790.5 to 926.7 ps)
was early or on time: 33 buffers went in front of thirteen taps and none
came out. Its full detailed route along the kept guides ended clean.

The buffer ECO
--------------

The first three tries of the stage stopped: the setup repair found no wire
resistance (RSZ-0089; the platform's ``setRC.tcl`` is now read), then its
rebuffering found no tree in a north-strip net's global route (RSZ-0074;
it now sizes and swaps only), and then the detailed route of the changed
nets stopped on DRT-1231 twice, on the scan enable pins of
``g_port[5].u_spine/held_fields[5]`` and
``g_port[5].u_north/u_buffer/skid_data[33]``, whose nets the ECO had not
touched. The third try's figures on the extracted wires::

   eco_route: routed setup -97.1 ps (slow), hold -22.8 ps (fast), -31.3 ps (slow), 27 pins over the slew limit
   eco_route: setup repair resized or moved 48 cells and added 0
   eco_route: after setup repair (new nets unextracted) setup -41.4 ps (slow), hold -22.8 ps (fast), -31.3 ps (slow), 27 pins over the slew limit
   eco_route: hold round 0, 1006 buffers, 0 pins skipped setup -41.4 ps (slow), hold -11.6 ps (fast), -6.4 ps (slow), 27 pins over the slew limit
   eco_route: hold round 1, 212 buffers, 0 pins skipped setup -41.4 ps (slow), hold -0.3 ps (fast), 3.4 ps (slow), 27 pins over the slew limit
   eco_route: 0 clock buffers, 1221 hold buffers, 11 slew buffers
   eco_route: after the edits (new nets unextracted) setup -41.4 ps (slow), hold -0.3 ps (fast), 3.4 ps (slow), 10 pins over the slew limit

The fourth try (commit 7700609) removes every net's wires, keeps the
guides and routes all of them again.
It had removed the wires of 37,301 nets and was in detailed route when
the machine that ran it was stopped; its build folder did not survive, so
the fourth try has no result. No final database, sign-off run or own
check came from top_route_9, and the third try's figures above were read
before its detailed route, on the extracted wires of the clock ECO's
database with the new nets unextracted.

Result
------

Not finished. The top's figures stay those of top_route_8 until a top is
built again on the flow of commit 7700609.

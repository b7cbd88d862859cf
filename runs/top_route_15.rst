top_route_15
============

The top made again by ``make top-final top-routed-picture TOP_CORES=8``
in the build folder, from placement on, on engine_route_7's views: the
placement and route stages now hash the engine's views (commit 96ea0f8),
and top_route_14's placement and route stood on engine_route_6's.
Synthesis and the floorplan gave the same files and were kept. The
``make`` was stopped twice between stages and started again so that it
read the changed makefile (the new flavour swap stage, then the final
stage's flavour list); ``make`` kept every finished stage by its stamp.

Stages
------

From the stage reports (``make`` output)::

   top_report: cts timing (ps) setup_slow -21.4, tns_slow -417.5, hold_slow 8.7, hold_tns_slow 0.0, setup_fast 18.4, tns_fast 0.0, hold_fast 1.1, hold_tns_fast 0.0
   top_report: cts 36630 cells, cell area 5232 um2, utilization 86.7%
   top_report: global route before repair timing (ps) setup_slow -71.6, tns_slow -2580.7, hold_slow -27.0, hold_tns_slow -275.1, setup_fast 0.0, tns_fast 0.0, hold_fast -36.3, hold_tns_fast -2338.2
   top_report: global route timing (ps) setup_slow -70.4, tns_slow -1373.7, hold_slow 5.7, hold_tns_slow 0.0, setup_fast 19.0, tns_fast 0.0, hold_fast -18.1, hold_tns_fast -175.1
   top_report: global route 37807 cells, cell area 5354 um2, utilization 86.7%
   eco_clock: 24 buffers added, 0 taken out
   eco_route: 0 clock buffers, 484 hold buffers, 4 slew buffers
   eco: routed setup -8.3 ps (slow), hold -5.0 ps (fast), -1.0 ps (slow)
   eco: after ECO setup -8.3 ps (slow), hold -5.0 ps (fast), 3.9 ps (slow)

The global route ends with 3,276 overflows (top_route_10: 3,720), 2,375
of them on M6, and the detailed route (55 minutes at eight threads) with
no violation. top_route_11's global route read -57.8 ps before its
repair and -51.3 ps after it; this one reads -71.6 and -70.4 ps.

Final clock and fix steps
-------------------------

The clock step (commit f721787's script) on the timing ECO's routed
database::

   eco_final: routed setup / hold (ps) slow -16.1 / 7.4, typical 0.0 / 7.3, fast 0.0 / -1.0; 10 pins over the slew limit
   eco_final: registers at SS: engines 893.8 to 971.8 ps after the engine step, top 881.3 to 957.7 ps (mean 922.6 ps); window 891.8 to 971.8 ps; top mean at FF 558.7 ps
   eco_final: 6 clock buffers added in front of 6 engines and 0 register groups, 0 taken out, 45 delay buffers made RVT in front of 19 groups

North port 0's head gates (enable setup -11.4 to -9.8 ps) got three or
four of their eight LVT delay buffers made RVT; engines 0, 2, 3, 4, 6 and
7 one stage each (engines 1 and 5 stood latest at 677 ps). The fix step
on the clock step's extracted wires, before its route::

   eco_final: routed setup / hold (ps) slow -17.3 / 2.4, typical 0.0 / 7.8, fast 0.0 / -7.4; 9 pins over the slew limit
   eco_final: setup repair changed 7 cells
   eco_final: 219 slew buffers
   eco_final: hold round 0, 1030 endpoints under target, 1355 buffers at 1026 pins, 0 endpoints without setup room setup / hold (ps) slow 0.0 / 15.8, typical 0.0 / 13.7, fast 0.0 / -1.1; 0 pins over the slew limit
   eco_final: hold round 2, 1 endpoints under target, 2 buffers at 1 pins, 0 endpoints without setup room setup / hold (ps) slow 0.0 / 15.8, typical 0.0 / 14.0, fast 0.0 / 12.0; 0 pins over the slew limit
   eco_final: 1400 hold buffers

Every endpoint reached the hold target (12 ps, 27 ps at and from the
engines' pins) with setup room left, and no pin stood over the slew
limit, before the route of every net that ends the step.

Route, flavour swaps and final stage
------------------------------------

The fix step's route ended without a violation (the 16th iteration).
The flavour swap stage, on that route's extracted wires::

   eco_swap: routed setup / hold (ps) slow -4.8 / 15.1, typical 0.0 / 12.5, fast 0.0 / -12.4; 1 pins over the slew limit
   eco_swap: swap setup round 0, 109 cells one flavour faster setup / hold (ps) slow 0.0 / 15.1, typical 0.0 / 12.5, fast 0.0 / -12.4; 1 pins over the slew limit
   eco_swap: swap hold round 0, 2 cells one flavour slower setup / hold (ps) slow 0.0 / 15.1, typical 0.0 / 12.5, fast 0.0 / -3.5; 1 pins over the slew limit
   eco_swap: 111 flavour swaps
   top_report: final timing (ps) setup_slow 0.0, tns_slow 0.0, hold_slow 15.1, hold_tns_slow 0.0, setup_fast 0.0, tns_fast 0.0, hold_fast -3.5, hold_tns_fast -3.5
   top_report: final 39944 cells, cell area 5534 um2, utilization 86.8%

Sign-off's timing checks on it (``signoff run signoff/pfe_top.toml
--only timing``; SIGNOFF PARTIAL, as ``--only`` gives): setup is met in
func and shift at SS, TT and FF; hold misses at FF by 3.5 ps at one
endpoint, north port 3's ``out_data[137]`` into the spine's
``skid_data[137]`` (QN, an INVx1 and an AND2x2, all RVT already, so no
flavour swap can slow it); one pin stands over the slew limit at SS,
``place7639/A`` at 335.9 ps; the clocks, corners, parasitics,
constraints, exceptions and SDC checks pass. The hold miss needs a
buffer, which only a stage with a route can add.

Slew swap
---------

The flavour swap stage then also made the driver of each net with a pin
over the slew limit one flavour faster (``flow/pfe_top/eco_swap.tcl``, commit 9c7f2af), and
``make`` redid the swap and final stages::

   eco_swap: slew, 1 drivers of nets over the limit, 1 one flavour faster setup / hold (ps) slow 0.0 / 15.1, typical 0.0 / 12.5, fast 0.0 / -3.5; 0 pins over the slew limit
   eco_swap: 112 flavour swaps

Sign-off's timing checks on the result (``--only timing``, 04:13): the
electrical check passes all 13 items, no pin over the slew limit; the
slack check keeps the one hold miss at FF (-3.5 ps, north port 3's
``out_data[137]`` into the spine's ``skid_data[137]``) and meets setup
at every corner; the clocks, corners, parasitics, constraints,
exceptions and SDC checks pass. The run's verdict is SIGNOFF FAIL only
because the electrical pending row no longer fails; that row is removed.
No whole sign-off run (DRC, LVS, IR, function) ran on top_route_15.
The layout picture ``runs/top_routed.png`` is top_route_15's.

Other checks
------------

A sign-off run limited to the layout and logic checks (``--only
placement,macros,grid,routing,antenna,power,ir,lvs,equiv,structure,crossings,size,levels``,
DRC and the function checks left out for time): LVS, IR (1.09% at most,
within the top's 1.8% share), routing, power, grid, macros, equivalence,
structure, crossings, size and levels pass; antenna is not applicable in
the kit. The placement check fails on one overlap:
``g_port[0].u_spine/u_buffer/_1052_`` (INVx2_ASAP7_75t_R) over
``clkdelay_954`` (BUFx4_ASAP7_75t_L). ``check_placement`` on each stage's
database finds it from the clock ECO stage on (``routed.odb`` is clean,
``eco_clock.odb`` is not). That stage locks every placed cell, and its
slew repair (``repair_design -match_cell_footprint``) may then size a
cell within its footprint class, in place, to a wider master; the
legalization after it moves only unlocked cells. The stage's log shows the
repair sizing five cells (RSZ-0039, 'Resized 5 instances'); which five
was not traced. Commit 9dcb9fd makes the stage unlock every cell that
the repair sized before the legalization (not yet run). top_route_14's
placement check passed.

Flat timing (``make final-timing``, on the netlist and parasitics of the
sign-off timing run): setup is met at SS, TT and FF; hold is +11.5 /
+6.5 ps at SS / TT and -3.5 ps at FF at the endpoint that sign-off reads.
The hold miss at SS of top_route_14, at an engine output into the spine,
is gone.

Hold patch trial
----------------

The hold patch stage (``flow/pfe_top/eco_patch.tcl``, commits ba324a1
and 3215cd0) was run by hand, at four threads, on a copy of top_route_15's
swap stage database with that stage's extracted wires, beside ``make``'s
next run of the top. It found 19 endpoints under its targets (5 ps, 20 ps
at and from an engine's pins): the spine's ``skid_data[137]`` at -3.5 ps
at FF and 18 engine stream inputs at 10.6 to 15.9 ps, and put one BUFx2
on each path, 18 of them at the engine's pin, where the setup room was
largest. Its route of the 38 changed nets alone ran every pass of the
router over the whole die, from 55 violations after the first pass to
none, in 50 minutes. The first run (commit ba324a1) then stopped in its
filler placement, with nothing written::

   [INFO DRT-0199]   Number of violations = 0.
   [ERROR DPL-0050] No fillers found for SLVTN.

since its filler list held only the LVT and RVT fillers that the
database had, and the swap stage had put SLVT cells in some rows. The
second run (commit 3215cd0) placed fillers of every flavour and wrote the
database (55 minutes).

Extracted again and read by the same script at SS, TT and FF (its dry
run, with the flow's constraints)::

   eco_patch: routed setup / hold (ps) slow 0.0 / 15.1, typical 0.0 / 12.5, fast 0.0 / 5.6; 0 pins over the slew limit
   eco_patch: fast hold 15.7 ps at u_engine_2/st_data[71], 4.3 ps under target

Hold at FF went from -3.5 to +5.6 ps, setup stayed met at every corner and
no pin went over the slew limit. This copy had no final stage and no
sign-off run; the placement overlap of the clock ECO stage stays in it.

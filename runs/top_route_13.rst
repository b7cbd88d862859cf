top_route_13
============

top_route_11's routed database (its flavour swaps' output, built on
engine_route_6's views) taken through the final ECO stages as changed in
commits ec65654 and dae7834 (``flow/pfe_top/eco_final.tcl``), in a copy of
the build folder (``/var/cache/top13``, outside the checkout) while the
build folder itself was rebuilt on engine_route_7's views (top_route_14).
The stages ran by ``make -o <input> TOP_BUILD=<copy> <stage> TOP_CORES=7``,
one stage at a time, since the input stages' stamps hash engine_route_6's
views and ``make`` would otherwise have redone the top from synthesis.
Every final stage timed the engines by engine_route_7's views.

What changed in the final stages, and why
-----------------------------------------

top_route_12's clock step judged at SS alone. It put two ``BUFx4``
stages in front of north port 0's head gates (for their enables'
setup), which moved their ``out_data`` registers to 51.2 ps after the
mean at FF (sign-off's clocks check fails over 50 ps) and made
``skid_data`` into ``out_data`` miss hold at FF by 19 ps; the fix step
then left those endpoints, since it buffered only at the endpoint, where
the port paths from ``st_data`` have no setup to spare. The changes:

- Engines get whole stages of 27 ps (a stage's delay at an engine pin in
  top_route_12) that stay under the latest pin: two each for engines 2,
  3, 6 and 7, where top_route_12 gave 3 and 7 three and so made them the
  latest.
- Port registers are found as the skew checks find them (through enabled
  arcs, 2,666 of them); the stage report's own search stopped eight
  cells from the port and missed north port 0's ``out_data`` behind the
  buffer ECO's hold buffers.
- A move keeps the group's port registers within 38 ps of the mean at FF.
- A group is delayed first by making the LVT delay buffers of its own
  chain RVT (7.5 ps more at SS for 2.7 ps more at FF, with no new cell or
  wire), then by stages.
- The fix step walks each hold path back from its endpoint to the last
  cell input whose paths keep 10 ps of setup with the buffers in front,
  and puts there as many buffers as the miss needs at its corner.
- Slew splits start at 90% of the limit and count drivers' pins too.

Clock step
----------

On top_route_11's extracted wires::

   eco_final: routed setup / hold (ps) slow -26.4 / -0.6, typical 0.0 / -2.6, fast 0.0 / -6.5; 19 pins over the slew limit
   eco_final: registers at SS: engines 913.1 to 983.1 ps after the engine step, top 892.2 to 978.0 ps (mean 934.9 ps); window 903.1 to 983.1 ps; top mean at FF 567.2 ps
   eco_final: g_port\[0\].u_north/u_buffer/u_head_gate/u_cell (12 registers 901.6 to 902.2 ps, enable setup -25.3 ps) needs 37.2 ps, has 13.2 ps at FF: 4 of 7 delay buffers to RVT, 0 buffers in front
   eco_final: 11 clock buffers added in front of 4 engines and 3 register groups, 3 taken out, 41 delay buffers made RVT in front of 19 groups

On the step's own extracted wires (the fix step's first line), setup at
SS was -4.8 ps and north port 0's head-gate enables +1.5 and +2.1 ps
(from -25.3 and -24.8 ps). The step's detailed route ended without a
violation.

The clock step's run read its script while it was being edited (OpenROAD
reads a script command by command): the commands it ran were the
committed clock step's, as its messages show, and it wrote its database
before it stopped on a line of the edited file's comment. The stage's
make target therefore failed after writing; the fix stage took its output
with ``-o``.

Fix step, first run (enable splits, since removed)
--------------------------------------------------

The first fix run also split the nets of clock-gate enables within 20 ps
of setup whose wire slowed their edge (four nets)::

   top_report: final timing (ps) setup_slow -52.0, tns_slow -353.1, hold_slow 8.2, hold_tns_slow 0.0, setup_fast 0.0, tns_fast 0.0, hold_fast 5.6, hold_tns_fast 0.0

Hold was met at SS and FF, but g_port[2].u_north's head gate went from
+5.3 ps to -38.0 ps at SS, and that port's ``out_data`` paths to -52.0
ps: the split buffer stood 95 ps behind its driver. A dry run of the
step on top_route_12's clock-step output had read -39.0 ps on the same
gate before any route, which was taken for an artefact of unextracted
nets; it was not. Commit dae7834 removed the enable splits.

Fix step, second run
--------------------

The same clock-stage output, through the fix step of commit dae7834 and
the final stage (``top-final top-routed-picture``, two threads)::

   eco_final: hold round 0, 1211 endpoints under target, 1576 buffers at 1210 pins, 1 endpoints without setup room setup / hold (ps) slow -11.9 / 13.9, typical 0.0 / 12.6, fast 0.0 / -9.1; 1 pins over the slew limit
   eco_final: hold round 1, 73 endpoints under target, 61 buffers at 59 pins, 14 endpoints without setup room setup / hold (ps) slow -11.9 / 13.9, typical 0.0 / 12.6, fast 0.0 / 6.3; 1 pins over the slew limit
   eco_final: 1638 hold buffers
   top_report: final timing (ps) setup_slow -50.9, tns_slow -115.2, hold_slow 10.5, hold_tns_slow 0.0, setup_fast 0.0, tns_fast 0.0, hold_fast 4.6, hold_tns_fast 0.0
   top_report: final clock slow engine pins (ps) 0 675.5, 1 691.3, 2 683.1, 3 675.4, 4 675.4, 5 691.1, 6 681.3, 7 675.6, tree path 226.6 to 309.6, middle +13.1 ps from the top's mean
   top_report: final clock fast mean 568.0 ps, spread 145.1 ps (457.4 to 602.5), port registers 2087, worst +31.0 ps at g_port[4].u_north/u_buffer/skid_data[9]$_DFF_P_

Hold is met at SS and FF. Setup misses at SS on ``g_port[2].u_north``
``out_data[140]`` (-50.9 ps) and ``out_data[133]`` (-38.5 ps), on the
enables of north port 0's skid-gate clones (-7.9 to -4.6 ps), on
``g_port[1].u_north`` ``out_data[11]`` (-3.8 ps) and on the enable of
g_port[2].u_north's head gate (-2.9 ps). The two ``out_data`` misses are
the over-buffering for hold that top_route_14 traces (runs/top_route_14.rst).
top_route_13 was not signed off: top_route_14, made by ``make`` in the
build folder on the same scripts, was, and reads better (three misses).

Fix step of commit ec45508, stopped
----------------------------------

After the landing, the fix step of commit ec45508 ran on the same
clock-stage output (``make -o ... top-final TOP_CORES=14``, from 19:53)::

   eco_final: hold round 0, 1211 endpoints under target, 1723 buffers at 1210 pins, 1 endpoints without setup room setup / hold (ps) slow -11.9 / 13.9, typical 0.0 / 12.6, fast 0.0 / -9.1; 1 pins over the slew limit
   eco_final: hold round 1, 61 endpoints under target, 17 buffers at 13 pins, 48 endpoints without setup room setup / hold (ps) slow -11.9 / 13.9, typical 0.0 / 12.6, fast 0.0 / -0.5; 1 pins over the slew limit
   eco_final: 1740 hold buffers

Its detailed route was in its 12th iteration at 21:05, when the run was
stopped before the session's end; no routed figure exists for it.

Fix step of commit ec45508, dry run with its skipped endpoints
--------------------------------------------------------------

In the next session the same fix step ran again as a dry run (six
threads, stopped before the legalization) with a line for each endpoint
that it left for want of setup room. Besides 19 engine inputs at 15.5
to 16.3 ps of hold at FF (against their 27 ps target) it left 30 of
north port 0's ``out_data`` registers at -0.5 to +11.7 ps at FF. Their
worst hold paths in the first round ran from ``skid_data`` and got
buffers there; in the second round the worst ran from the ports
(``st_data[52]``: 54.8 ps of setup at SS, -0.5 ps of hold at FF), whose
pins the first round had never read, and the step gave a pin first read
after the first round no room. The one setup miss after the first round
(-11.9 ps at ``g_port[1].u_north`` ``out_data[11]``, from ``st_data[139]``)
had one hold buffer on it, at its D pin, on nets without wires.

Fix step of commit f721787
--------------------------

Commit f721787 reads every cell input's setup slack before the step's
edits, puts a path's buffers at its pin with the most room, and caps the
other pins of the path at what is left there; slew splits start at 80% of
the limit. Its dry run ended at setup 0.0 ps at SS (latch paths at 0.0
aside, nothing negative) and hold +3.4 ps at FF before the route, with
23 endpoints under the 12 ps target and without room, all north port 0
``out_data`` registers and two scan inputs at +3.4 to +11.7 ps at FF.

The routed run (the fix step, then the final stage, in the copy of the
build folder at six threads, 22:19 to 23:50)::

   eco_final: 219 slew buffers
   eco_final: hold round 0, 1213 endpoints under target, 1719 buffers at 1207 pins, 2 endpoints without setup room setup / hold (ps) slow 0.0 / 13.9, typical 0.0 / 12.6, fast 0.0 / -4.9; 0 pins over the slew limit
   eco_final: 1790 hold buffers
   top_report: final timing (ps) setup_slow -17.6, tns_slow -71.8, hold_slow -5.8, hold_tns_slow -6.1, setup_fast 0.0, tns_fast 0.0, hold_fast 4.1, hold_tns_fast 0.0

Sign-off's timing checks (``signoff run ... --only timing -D
top=<copy>``) read the same: setup -17.6 ps at SS at 9 endpoints, the
worst the head-gate enables of north port 0's spine branch (+10.5 ps on
the clock step's wires), hold -5.8 ps at SS in func and shift at a scan
input of north port 0's ``skid_data[55]`` (+19.1 ps before), and 4 pins
over the slew limit, the worst 538.5 ps. ``out_data[140]``, -51.9 ps in
top_route_14, no longer misses. Read in a probe session against the
clock step's wires:

- The spine branch of north port 0 came out of the route 14.5 ps earlier
  at SS (the head gate's clock pin from 819.3 to 804.9 ps, the launching
  ``out_data[46]`` from 852.1 to 837.6 ps). The step keeps the clock
  nets' wires, but the detailed router moves kept wires while it mends
  its violations. The data path into the head gate came out 13.6 ps
  slower.
- 19 slew splits had a register as driver, and the step counted the
  driver as changed, so those registers' clock nets were routed again;
  neither of the branches above was among them.
- The slew miss of 538.5 ps is at ``g_port[1].u_spine/_330_/A2`` on
  ``net8382``: a BUFx5 in the north strip with one load 152 um to the
  south-west and one 180 um to the south-east. The split took the
  farther half of the loads (the one), so the driver kept a long wire to
  the other and a second one to the new buffer. Commit f502601 puts every
  load beyond half the farthest one's distance behind the buffer.

Flavour swap stage on that route
--------------------------------

Commit f502601 adds a last stage, ``eco_swap`` (``flow/pfe_top/eco_swap.tcl``),
which mends on the routed database by flavour swaps alone. On the fix
step's output above, through the final stage and sign-off's timing
checks, each run its own:

=====================================  ==============  ============================  ===============
Swap stage                             Swaps           Sign-off setup at SS          Sign-off hold
=====================================  ==============  ============================  ===============
RVT to LVT only (the top's database    25 faster,      -7.5 ps, 4 endpoints (north   met at every
has no SLVT masters)                   3 slower        port 0's head gate from       corner
                                                       ``st_valid[0]``)
with SLVT masters read in              107 faster,     met                           -1.3 ps at SS
                                       3 slower                                      (``st_valid[2]``
                                                                                     into a skid-gate
                                                                                     enable of north
                                                                                     port 2)
and no faster cell with under 15 ps    100 faster,     met                           met (+2.7 ps at
of hold slack at any corner            3 slower                                      SS)
=====================================  ==============  ============================  ===============

The second run's GDS, with SLVT cells merged in by the final stage, passes
sign-off's LVS check. Its hold miss was a path that a setup swap made
faster, hence the third run's guard. In the third run sign-off's slack
check passes every item, setup and hold in func and shift at SS, TT and
FF, and fails only on the pending row that no longer fails; its clocks,
corners, parasitics, constraints, exceptions and SDC checks pass, and its
slew check keeps the 4 pins of the fix step's route above. These are
timing checks on a copy of the build folder, not a whole sign-off run.

Fix step, flavour swaps and final stage of commit 7e12fb7
---------------------------------------------------------

The whole of the committed last stages (fix step with the slew splits of
commit f502601, flavour swap stage, final stage) on the same clock step,
by ``make -o <clock step> TOP_BUILD=<copy> <final>`` at six threads
(01:22 to 03:01), then sign-off's timing checks (``--only timing``)::

   eco_final: hold round 0, 1213 endpoints under target, 1719 buffers at 1207 pins, 2 endpoints without setup room setup / hold (ps) slow 0.0 / 13.9, typical 0.0 / 12.6, fast 0.0 / -4.9; 0 pins over the slew limit
   eco_final: 1791 hold buffers
   eco_swap: routed setup / hold (ps) slow -22.6 / -7.6, typical 0.0 / 6.9, fast 0.0 / 5.4; 0 pins over the slew limit
   eco_swap: swap setup round 0, 106 cells one flavour faster setup / hold (ps) slow 0.0 / -7.6, typical 0.0 / 6.9, fast 0.0 / 5.4; 0 pins over the slew limit
   eco_swap: swap hold round 0, 3 cells one flavour slower setup / hold (ps) slow 0.0 / 0.9, typical 0.0 / 6.9, fast 0.0 / 5.4; 0 pins over the slew limit
   eco_swap: 109 flavour swaps
   top_report: final timing (ps) setup_slow 0.0, tns_slow 0.0, hold_slow 0.9, hold_tns_slow 0.0, setup_fast 0.0, tns_fast 0.0, hold_fast 5.4, hold_tns_fast 0.0

Sign-off's slack check passes all 30 items (setup met in func and shift
at SS, TT and FF; hold +0.9 ps at SS, its worst), its electrical check
all 13 (no pin over the slew limit), and its parasitics, corners,
clocks, constraints, exceptions and SDC checks pass; the two checks fail
only on the pending rows of top_route_14's misses, which no longer fail
here. This is the first route of the top's last stages with no timing or
slew miss in sign-off's timing checks. It is a copy of the build folder
on top_route_11's placement, and only the timing checks ran; the hold
margin at SS is 0.9 ps.

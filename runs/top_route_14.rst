top_route_14
============

The top in the build folder, made again by ``make`` on engine_route_7's
views: ``make top-eco TOP_CORES=8`` (13:55 to 15:45), then ``make
top-final top-routed-picture TOP_CORES=8`` (15:46 to 18:08), both pinned
to cores 0 to 7, from the checkout at commit 2ab4690 for the first and
ec65654 / dae7834 for the second (the fix stage hashed and ran the
script of dae7834, the clock stage that of ec65654; the two differ only
in the fix step).

What make redid
---------------

Synthesis and the floorplan ran again and gave the same files, so the
placement was kept; the clock tree ran again and gave the same database,
so the global and detailed route were kept (top_route_11's). The stages
from the clock ECO on ran again on engine_route_7's views. The placement
and route stages do not hash the engine's timing views, though placement
and the global route's repair read them: they stand on engine_route_6's
views (see "Stage hashes" below).

Clock, buffer and flavour ECOs::

   eco_clock: 38 buffers added, 1 taken out
   eco_route: 0 clock buffers, 293 hold buffers, 13 slew buffers
   eco: after ECO setup -33.3 ps (slow), hold -1.4 ps (fast), 3.2 ps (slow)

Final clock stage
-----------------

::

   eco_final: routed setup / hold (ps) slow -27.2 / -1.1, typical 0.0 / -3.3, fast 0.0 / -3.7; 17 pins over the slew limit
   eco_final: registers at SS: engines 908.9 to 977.7 ps after the engine step, top 892.1 to 979.1 ps (mean 934.9 ps); window 899.1 to 979.1 ps; top mean at FF 567.2 ps
   eco_final: g_port\[0\].u_north/u_buffer/u_head_gate/u_cell (12 registers 900.8 to 901.4 ps, enable setup -27.2 ps) needs 39.2 ps, has 13.9 ps at FF: 5 of 7 delay buffers to RVT, 0 buffers in front
   eco_final: 10 clock buffers added in front of 4 engines and 2 register groups, 3 taken out, 48 delay buffers made RVT in front of 16 groups

Engines 2, 3, 6 and 7 took two stages each. On the step's own extracted
wires setup at SS was -5.5 ps, hold at FF -13.9 ps.

Final fix stage
---------------

::

   eco_final: setup repair changed 3 cells
   eco_final: 63 slew buffers
   eco_final: hold round 0, 1096 endpoints under target, 1336 buffers at 1096 pins, 0 endpoints without setup room setup / hold (ps) slow 0.0 / 14.9, typical 0.0 / 12.7, fast 0.0 / -8.7; 0 pins over the slew limit
   eco_final: hold round 1, 74 endpoints under target, 73 buffers at 71 pins, 3 endpoints without setup room setup / hold (ps) slow 0.0 / 14.9, typical 0.0 / 12.7, fast 0.0 / 8.4; 0 pins over the slew limit
   eco_final: 1409 hold buffers

The detailed route of every net but 6,329 unchanged clock nets ended
without a violation after 13 iterations.

Final report::

   top_report: final timing (ps) setup_slow -51.8, tns_slow -59.1, hold_slow 13.3, hold_tns_slow 0.0, setup_fast 0.0, tns_fast 0.0, hold_fast 6.1, hold_tns_fast 0.0
   top_report: final clock slow engine pins (ps) 0 664.2, 1 676.8, 2 685.2, 3 676.5, 4 664.1, 5 676.5, 6 683.4, 7 676.7, tree path 226.6 to 309.6, middle +7.7 ps from the top's mean
   top_report: final clock fast mean 567.6 ps, spread 146.7 ps (455.5 to 602.2), port registers 2093, worst +31.9 ps at g_port[4].u_north/u_buffer/skid_data[9]$_DFF_P_
   top_report: final 38580 cells, cell area 5391 um2, utilization 86.7%

The engines' clock pins stand within 21.1 ps at SS (664.1 to 685.2 ps;
32.8 ps in top_route_12). Hold is met at every corner. Three endpoints
miss setup at SS: ``g_port[2].u_north`` ``out_data[140]`` at -51.8 ps,
``u_router`` ``broadcast_fields[82]`` at -3.9 ps and ``g_port[3].u_north``
``out_data[48]`` at -3.4 ps.

Why out_data[140] misses by 52 ps
---------------------------------

Its path runs from ``st_slot[23]`` through an ``OA21x2`` whose output
wire to the D pin takes about 95 ps. The fix step's first hold round put
a ``BUFx2`` at the D pin, so behind that wire (130.6 ps with the wire);
the second round read the pin's setup on the new nets, which carry no
wires until they are routed and extracted, saw the wire's 95 ps as room,
and put two more buffers there (31.7 and 28.7 ps). An OpenROAD session on
the final database and its SPEF at SS, TT and FF (``report_checks``,
probe script outside the repository) shows the path, at -52.4 ps there
against sign-off's -51.9 ps.
The fix (commit ec45508): a pin's room is read once, in
the first round, on the extracted wires, and each buffer takes its share
of the room of every pin along the path; later rounds give no room to
pins first seen there, and the first round counts a buffer at 10 ps at FF
(12 before) so as to place nearly all of them at once. It was dry-run
only (``ECO_DRY_RUN=1``, on this build's clock-stage output, no route)::

   eco_final: hold round 0, 1096 endpoints under target, 1425 buffers at 1096 pins, 0 endpoints without setup room setup / hold (ps) slow 0.0 / 14.9, typical 0.0 / 12.7, fast 0.0 / -8.7; 0 pins over the slew limit
   eco_final: hold round 1, 61 endpoints under target, 14 buffers at 10 pins, 51 endpoints without setup room setup / hold (ps) slow 0.0 / 14.9, typical 0.0 / 12.7, fast 0.0 / -2.8; 0 pins over the slew limit

So it leaves hold at FF about -3 ps before the route (the step's figures
read about 2 ps better than the final report in this run) at endpoints
whose setup has no room for another buffer, where this run met hold and
broke setup at one of them. Neither closes both; a hold buffer of lower
SS-to-FF delay ratio (SLVT: 23.5 against 15.3 ps for a BUFx4 at a small
load, RVT 35.2 against 19.5 ps) would cost such paths less setup per ps
of hold, and is not tried yet.

Sign-off
--------

``signoff run signoff/pfe_top.toml --record -j 11 --out
build/signoff/pfe_top`` (cores 0 to 10, 18:11 to 19:10), from the
checkout at commit dae7834 with engine_route_7's views and recorded run;
the checkout moved on to later commits during the run (records, pending
rows and the fix step's script, which the run does not read)::

   fail setup/func/SS: -0.051945 ns (at least 0), st_slot[23] to g_port[2].u_north/u_buffer/out_data[140]$_DFF_P_/D; 3 of 14483 endpoints miss, by 0.0594 ns in all
   fail slew/func/SS: 2 pins over; worst g_port[5].u_spine/_391_/A2 0.3226 ns (at most 0.32), u_router/_1155_/A2 0.3225 ns (at most 0.32)
   FAIL  clocks       10 of 11 items passed, 822 s
           fail pending/*: nothing fails under the pending row pfe_top:clocks: remove the row
   PASS  ir           2 of 2 items passed, 1200 s
   PASS  mutants      2 of 2 items passed, 1688 s
   PASS  drc          3 of 3 items passed, 3093 s
   SIGNOFF FAIL pfe_top (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Hold: +13.3 / +13.8 / +6.5 ps at SS / TT / FF in both modes. The clocks
check's own items all pass (the port registers stand within 50 ps of the
mean at every corner); it fails only because the pending row that held
top_route_12's miss found nothing to hold, and the row is removed. IR
reads 0.97% VDD and 1.28% VSS; DRC ran on 583 of the die's 2,912 windows
as the tool draws them. The run wrote its 15 figures to
``runs/signoff.csv``; its check lines are in ``runs/signoff_pfe_top.txt``.
Own checks
----------

On this build and the two sign-off runs (engine_route_7's, this one):
``make -k final-skew-top final-timing FINAL_CPUS=0-7 FINAL_THREADS=4`` and
``make -k final-channels final-vt-top final-vt-design final-reset-top
final-scan-top final-ir-assembled FINAL_CPUS=8-14 FINAL_THREADS=7``
(``FINAL_WORK`` outside the checkout, commit 16b1af1)::

   CLOCK SKEW PASS: pfe_top at SS, TT, FF in func, shift within 100 ps of spread and 40 ps at the ports
   FLAT TIMING FAIL: 3 misses in pfe_top with 8 block parasitics at SS, TT, FF in func, shift, first: func SS: setup WNS -69.0 ps, TNS -382.7 ps, 60 failing endpoints (paths in /var/cache/ownchk14/sta_pfe_top/func_SS/paths.rpt)
   IR ASSEMBLED PASS: VDD 1.214% (8.50 mV), worst engine u_engine_5 at 1.129%, top alone at 1.214%; VSS 1.595% (11.17 mV), worst engine u_engine_1 at 1.155%, top alone at 1.595%; at 1.25 times the virus power, against 3% (21.0 mV)
   RESET XCHECK PASS: pfe_top has known control outputs in all 32 cycles after a 16-cycle reset in the netlist final.v
   SCAN SHIFT PASS: 8 chains of 4719, 4723, 4720, 4729, 4721, 4729, 4727, 4723 flops in pfe_top
   TOP CHANNELS PASS: 13 channels, the widest 12.000 um, limit 12 um
   VT SHARE PASS: SLVT is 0.0% of 38580 cells in 6_final.odb, at most 28%
   VT SHARE PASS: SLVT is 7.5% of 238012 cells in 6_final.odb with 8 times 6_final.odb, at most 28%
   clock_skew: func SS: 37791 registers from 895.7 ps (g_port[0].u_spine/u_buffer/out_data[32]$_DFF_P_/CLK) to 992.9 ps (u_engine_2/u_context.g_entry[0].word[48]$_DFF_P_/CLK), spread 97.2 ps, limit 100 ps
   clock_skew: func SS: mean of 6255 level registers 937.2 ps; 2391 port registers, worst -39.2 ps (g_port[4].u_spine/u_buffer/skid_data[53]$_DFF_P_/CLK), limit 40 ps
   flat_timing: miss: func SS: hold WNS -1.3 ps, TNS -1.3 ps, 1 failing endpoints

The hierarchy's spread passes at every corner for the first time (97.2 /
73.4 / 78.2 ps at SS / TT / FF; 107.2 ps at SS in top_route_12), with the
port registers within 40 ps (the closest -39.2 ps at SS). Flat timing
reads setup -69.0 ps at SS at the same ``out_data[140]`` (then -20.6 ps
at g_port[3].u_north ``out_data[48]`` and -14.7 / -13.4 ps at north port
0's skid-gate enables; its port reference is later than sign-off's) and
hold -1.3 ps at SS from ``u_engine_4/u_queue.cd_data[39]`` into
``g_column[0].u_node`` ``skid_data[39]``, which the engine's view reads as
met.

Stage hashes
------------

The placement and route stages hash neither the engine's Liberty views
nor the fast view, though placement (timing-driven global placement and
its repair) and the global route's repair read them. Commit 96ea0f8 adds
them, so ``make`` will redo the top from placement on
engine_route_7's views.

Flat timing with the level's port reference
-------------------------------------------

In the next session the flat timing check took its port reference from
the top's own registers (commit e5c878a) and ran again on this layout
(``make final-timing``, one CPU)::

   flat_sta: port reference g_port[7].u_north/u_buffer/skid_data[71]$_DFF_P_/CLK: level mean 935.8 ps over 6319 registers, all registers' mean 949.1 ps, reference 0.0 ps from the level mean
   flat_timing: func FF             0.0         0.0        3.1        0.0
   flat_timing: func SS           -51.9       -59.4       -1.3       -1.3
   flat_timing: func TT             0.0         0.0        4.3        0.0
   FLAT TIMING FAIL: 3 misses in pfe_top with 8 block parasitics at SS, TT, FF in func, shift, first: func SS: setup WNS -51.9 ps, TNS -59.4 ps, 3 failing endpoints (...)

Before, with the reference register inside an engine (1009.6 ps against
sign-off's 992.6 ps at SS, late), the same layout read setup -69.0 ps at
60 endpoints; now the setup misses are sign-off's three. The hold miss at
SS (-1.3 ps, u_engine_4's cd_data[39] into the spine) stays.

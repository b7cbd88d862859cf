top_route_3
===========

The top rebuilt from synthesis on the engine of engine_cts_3 with its
supply pins cut (top_ir_split_1), the global route with an empty M8
(top_grt_1), the lockups left out of the clock balancing, slew and
capacitance repaired with margins after the tree, and the scan flops
stitched again by clock leaf (``flow/pfe_top/scan_order.tcl``). Made by
``make top-final top-routed-picture`` with 6 threads at commit 1caa24d,
in ``build/pfe_top3``.

top_route_2 was the same build before the scan order: it routed in 58
minutes to one violation, and its final stage was not run once the scan
order changed the tree stage's inputs.

======================================  ===============  ===============  ===============
Figure                                  top_route_1      top_route_2      top_route_3
======================================  ===============  ===============  ===============
Cells after the tree and its repair     48,464           48,636           39,156
Hold at the tree stage, SS / FF         -62.1 / -91.5    -67.2 / -75.4    +5.8 / -2.6
Setup at the tree stage, SS             -249.8           -216.7           -217.6
M7 overflow at global route             62,252           16               21
Global route                            54 min, twice    325 s            about 5 min
Detailed route                          0 violations     1 violation      1 violation
                                                         (58 min)         (55 min)
Final setup, SS (ps)                    -298.4           not run          -231.9
Final hold, SS / FF (ps)                -147.3 / -160.2  not run          -73.8 / -101.2
Utilization of the top's rows           86.9%            86.9%            86.7%
======================================  ===============  ===============  ===============

The final figures are the flow's own report, with the engines by their
Liberty views. The scan order moved 5,882 of 6,255 shift hops onto one
clock leaf, and hold repair after the tree then needed 9,500 fewer cells.
The global route still leaves 3,146 overflows, 2,254 of them on M6 in the
reserved bands over the engines and the spine, and the repair on the global
route stays off: with it switched on in a scratch run, the incremental route
after the first repair had not ended after 18 minutes and was stopped.
Hold is therefore not repaired after the tree, and the routed wires take
75 to 100 ps from it.

The remaining detailed-route violation is one M2 spacing of 13 nm between a
wire of ``g_port[2].u_spine/_175_`` and the edge of ``u_engine_2``:

::

   violation type: Metal Spacing
           srcs: net:g_port\[2\].u_spine/_175_ inst:u_engine_2
           bbox = (520.9790, 158.0220) - (520.9920, 158.0400) on Layer M2

The worst setup paths are now the north clock gates' enables fed from the
``st_valid`` ports, whose gates are clocked about 250 ps before their
registers. The picture is ``top_routed.png``.

Own checks on the final top
---------------------------

Run by ``make final-channels final-vt-top final-vt-design final-scan-top
final-reset-top final-skew-top final-timing`` with the netlists and
parasitics of the top's sign-off run (``FINAL_TOP_RUN``) and the engine's:

::

   TOP CHANNELS PASS: 13 channels, the widest 12.000 um, limit 12 um
   VT SHARE PASS: SLVT is 0.0% of 39156 cells in 6_final.odb, at most 28%
   VT SHARE PASS: SLVT is 7.6% of 241348 cells in 6_final.odb with 8 times 6_final.odb, at most 28%
   SCAN SHIFT PASS: 8 chains of 4711, 4731, 4724, 4718, 4718, 4734, 4725, 4730 flops in pfe_top
   RESET XCHECK PASS: pfe_top has known control outputs in all 32 cycles after a 16-cycle reset in the netlist final.v
   CLOCK SKEW FAIL: 44 misses in pfe_top at SS, TT, FF in func, shift, first: func FF: register spread 158.6 ps over 100 ps
   FLAT TIMING FAIL: 8 misses in pfe_top with 8 block parasitics at SS, TT, FF in func, shift, first: func FF: hold WNS -101.2 ps, ...

Flat timing (ps), both netlists with each engine's parasitics:

==========  =========  ==========  ========  =========
Mode, SS    Setup WNS  Setup TNS   Hold WNS  Hold TNS
==========  =========  ==========  ========  =========
func SS     -256.8     -35,767.7   -73.8     -9,635.1
func TT     -68.4      -567.3      -78.7     -19,360.5
func FF     +13.5      0           -101.2    -40,782.0
==========  =========  ==========  ========  =========

The hierarchy spread is 190.5 ps at SS (1,017.0 to 1,207.5 ps), with the
engines' own spread inside it. The same checks on the final top of
top_route_1 read 174.0 ps at FF and setup -434.9 ps at SS, hold -160.2 ps
at FF.

engine_placement_1
==================

Made by ``make engine-place engine-timing engine-check`` on the RTL of
commit 7e651b4 with the flow of commit a37a49e, eight threads.

Synthesis gave 20,042 cells (18,305 without buffers) and 2,656 um2 of
standard cells, against the plan's 27,000 cells. The 17 macros take
12,640 um2, so the standard cells set little of the outline. At 53%
utilization, counted as cells, taps and macros over the core, the die is
245.5 by 123.9 um, about 7% narrower and 5% lower than the planned 264 by
130 um. The scan swap raised the cell area to 2,944 um2 before placement.

The placed engine has 20,125 cells with 1,821 buffers, utilization 0.530,
and 10.2% of its cells in SLVT. The floorplan check passed: pins on the
spine edge, face-to-face bank pairs numbered from the east, the context
macro mirrored east of the banks, the M6 bands free, 3,942 scan flops in
eight chains of 492 to 493.

Worst paths at the slow corner, ideal clocks::

  report_timing: global_place worst slack 107.0 ps, TNS 0.0 ps
  report_timing: placed worst slack 116.6 ps, TNS 0.0 ps
  g_bank[15].u_bank.u_macro/wd_in[55] (fakeram_256x64)  920.00  803.42  116.58 (MET)
  g_bank[0].u_bank.u_macro/addr_in[7] (fakeram_256x64)  920.00  777.14  142.86 (MET)

The worst path is the shared write-data bus from the BIST state through
a mux to the write-data pins of all sixteen banks. The hash path of
review finding R10, from the context macro's read port through the
bypass select and the hash to lane 0's address pins, arrives at 777 ps
with 142.9 ps of slack. The bank read into the match stage has 156.7 ps.

The target of this stage, WNS of at least -50 ps, is met. Clock tree,
hold and routing were not run here, so the margin must still cover the
tree's skew and the extracted wires. If the tree takes more than about
100 ps of it, the write-data bus is the first path to register near the
bank rows.

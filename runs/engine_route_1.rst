engine_route_1
==============

The engine_cts_2 tree routed to the end: ``make engine-route`` and
``make engine-views`` with 8 and 4 threads. Detailed routing took 55
minutes and 15.4 GB, and left no violation. The first whole run of
``signoff run signoff/pfe_engine.toml -j 4`` on it (into its own folder,
not recorded) ended in SIGNOFF FAIL with 24 checks passed. Its misses
decided the next engine run:

::

   FAIL  ir           0 of 2 items passed, 799 s
           fail drop/VDD: 0.80143 % (at most 0.4), 5.61 mV at clkbuf_3_6_0_clk_regs (167.562, 48.33)
           fail drop/VSS: 1.1446 % (at most 0.4), 8.01 mV at clkbuf_macro_14 (167.67, 61.56)
   FAIL  slack        33 of 36 items passed, 166 s
           fail setup/func/SS: -0.010172 ns (at least 0), u_hash.hash_count[4]$_DFF_P_/QN to u_hash.flow_carry[8]$_DFF_P_/D
           fail hold/func/FF: -0.001928 ns (at least 0), u_select.g_entry[5].flags[31]$_DFF_P_/QN to u_select.head_flags[70]$_DFF_P_/SI
   FAIL  clocks       8 of 10 items passed, 334 s
           fail slew/func/TT: 240.45 ps (at most 60), u_match.vector[12]$_DFF_P_/CLK; 4 of 3942 pins over
   FAIL  electrical   7 of 13 items passed, 164 s
           fail slew/func/SS: 55 pins over; worst u_hash.flow_count[1]$_DFF_P_/D 0.4063 ns (at most 0.32)

Routing, DRC, LVS, equivalence, the RTL match, gate-level simulation,
bench, coverage and mutants passed. Power at the virus load was 85.1 mW,
of which 75.0 mW is the macros' (their Liberty power and the
specification's figure per read).

Causes and fixes:

- IR drop. Most of the current is the macros', and it reaches the M6 pins
  through thin M5 straps (0.12 um every 5.4 um) and their vias. The next
  grid has M5 straps of 0.312 um every 2.7 um and M6 straps of 0.544 um in
  the same places outside the reserved bands.
- Clock slew. The outlier registers of the leaf nets, fixed in the tree
  hooks (engine_cts_3).
- Data slew. Repair after the tree and at global route keeps a slew margin
  of 20% and a capacitance margin of 10%.
- Slack. The setup and hold margins of repair rise to 15 and 10 ps. A new
  stage (``make engine-eco``) swaps threshold-voltage flavours on the
  routed database, which needs no new routing. On this database it took
  setup from -10.2 to +4.0 ps at SS (16 cells to SLVT) and hold from
  -1.9 to +3.0 ps at FF (71 cells one flavour slower), with its own
  extraction.

=================  =========  =========  ==========  ============  ==========
Figure             Setup SS   Hold FF    IR VSS      Clock slew    Skew SS
=================  =========  =========  ==========  ============  ==========
engine_route_1     -10.2 ps   -1.9 ps    1.14%       240 ps (TT)   180.3 ps
after ECO script   +4.0 ps    +3.0 ps    not run     not run       not run
=================  =========  =========  ==========  ============  ==========

The ECO figures are the script's own timing on its extraction, not a
signoff run.

ir_window_1
===========

The first run of the second IR window (design review R11) on the routed
engine database (``6_final.odb``), with the netlist and parasitics of the
engine's sign-off run. You start it with::

   make final-ir-window FINAL_CPUS=12-13 FINAL_THREADS=2

The script builds ``tb/engine_tb.sv`` on the final netlist with Verilator,
runs ``+test=workload`` (seed 1) to its end, and runs it again to dump the
payload segments 100 to 900 of the full-rate part into a VCD. The bench
does not compile in Icarus 13 (unpacked structs and classes), so Verilator
is used, as in the scan shift simulation. OpenROAD then reads the window on
the final database and solves both rails under the conditions of the
virus window: TT Liberty and TT parasitics, 0.7 V, the 22 M6 pin straps of
each rail as sources, sheet and cut resistances from the platform's RC
table, and every macro at its Liberty power plus the fixed 1.4 mW (256x64)
or 2.4 mW (256x128). The whole run took 6.7 minutes, of which 5 went to the
Verilator build.

The bench passed on the netlist, and the window ran at full rate:

::

   ir_window: workload passed in 1 s at 102.40 Gb/s
   ir_window: window 1032.5 to 5032.5 ns, 172 MB, dumped in 4 s
   Annotated 91139 pin activities.
   IR_WINDOW outputs 5094 annotated 5094
   Net              : VDD
   Total power      : 8.25e-02 W
   Worstcase IR drop: 5.50e-03 V
   Net              : VSS
   Worstcase IR drop: 5.64e-03 V
   IR WINDOW FAIL: pfe_engine workload window 1032.5 to 5032.5 ns: VDD 0.786% (5.50 mV), VSS 0.806% (5.64 mV) against 0.4%, 82.5 mW at TT, 100.0% of 5094 register and macro outputs and 100.0% of pins annotated from the VCD, 6.7 min

==============================  ==========  =============  =============
Window                          Power       VDD drop       VSS bounce
==============================  ==========  =============  =============
power virus, engine sign-off    85.3 mW     0.786% (5.50)  0.800% (5.60)
64-byte workload, this run      82.5 mW     0.786% (5.50)  0.806% (5.64)
==============================  ==========  =============  =============

Drops are in percent of 0.7 V, with mV in parentheses. The engine's share
of the limit is 0.4% (2.8 mV), so the window fails on both rails, as the
virus window does. The worst node is the same in both windows: on VDD at
the register tree's buffers ``clkbuf_3_6_0_clk_regs`` and
``clkbuf_3_7_0_clk_regs`` (167.6, 48.3 um), and on VSS at
``clkbuf_macro_34`` (167.7, 61.6 um). Of the window's 82.5 mW, 73.8 mW is
macro power (24.8 mW of it the fixed figures), so the drop there is set by
the macros and the grid, not by the logic's activity. The logic draws
8.8 mW in the window. The fix is therefore the same as for the virus
window, a stronger engine grid (engine_grid_1 and engine_grid_2), and no
change was made in this run.

As a cross-check, the virus window's own instance powers from the engine's
sign-off run were fed through the same grid set-up by hand. They read
5.92 mV on VDD and 6.08 mV on VSS, against sign-off's 5.50 mV and 5.60 mV,
so this script reads about 8% above sign-off on an equal load. Taken on
those equal terms, the workload window is about 7% below the virus window
on both rails, and R11's case of ordinary traffic exceeding the virus is
not seen at the worst nodes. Note that the same hand session without the
parasitics and the clock read 30% of the supply, so the solve is only
trusted in the order that ``scripts/ir_window.tcl`` uses.

``make check-demo-ir-window`` reads the same window one scope too high
(``engine_tb`` in place of ``engine_tb/dut``), where only the port names
match, with the limit raised to 100%. The check must then fail on the
annotation share, and the demo passes only if it does.

Not checked: one seed and one window of 800 segments out of the 2,000 at
full rate, with the sparse tables that the workload loads; the 256-byte
phase of the workload; the SS corner; glitch power, since the simulation
has no delays; and the cause of the 8% gap to sign-off's solve. The SRAM
figures come from abstract models, so the macro power and both drops are
estimates.

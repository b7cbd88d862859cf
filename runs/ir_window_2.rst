ir_window_2
===========

The 64-byte workload window (design review R11) on engine_route_7's
routed netlist and parasitics, from its recorded sign-off run, with the
specification's SRAM figures::

   make final-ir-window FINAL_CPUS=0-5 FINAL_THREADS=6 FINAL_IR_WORK=build/ir_window7

::

   ir_window: workload passed in 1 s at 102.40 Gb/s
   ir_window: window 1032.5 to 5032.5 ns, 172 MB, dumped in 4 s
   IR WINDOW PASS: pfe_engine workload window 1032.5 to 5032.5 ns: VDD 0.450% (3.15 mV), VSS 0.449% (3.14 mV) against 0.6%, 82.5 mW at TT, 100.0% of 5094 register and macro outputs and 100.0% of pins annotated from the VCD, 5.3 min

The figures equal ir_window_1's on engine_route_6 to the third decimal.
The maps of each rail were drawn again from this run, engine_route_7's
and top_route_16's recorded sign-off runs (``make ir-maps ir-maps-copy
IR_ENGINE_RECORD=engine_route_7 IR_TOP_RECORD=top_route_16
IR_WINDOW_RECORD=ir_window_2 FINAL_IR_WORK=build/ir_window7``):
``runs/ir_pfe_engine_*.png``, ``runs/ir_pfe_top_*.png``,
``runs/ir_assembled_*.png`` and ``runs/ir_window_pfe_engine_*.png``.
The top's worst node is 7.61 mV (1.087%) on VSS.

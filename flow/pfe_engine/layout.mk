# Engine settings from the clock tree to GDS

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
export ENGINE_FLOW

# Parasitic estimates
# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's average of 51 ohm/um.
export LAYER_PARASITICS_FILE = $(ENGINE_FLOW)/parasitics.tcl

# Clock tree
# Timing repair after the tree runs in the hook, once the macros are on the
# register tree and the port budgets count from the built tree.
export ENGINE_SDC = $(ENGINE_ROOT)/constraints/pfe_engine.sdc
export PRE_CTS_TCL = $(ENGINE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(ENGINE_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Timing repair
# Hold keeps a margin for the few picoseconds that flat timing of the
# assembled top reads worse than the engine alone.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# Routing
# Repair after global routing is skipped, because its incremental reroute
# ended with congestion (GRT-0116) where the first route had no overflow.
# Timing is repaired after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/global_route_report.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(ENGINE_FLOW)/final_report.tcl

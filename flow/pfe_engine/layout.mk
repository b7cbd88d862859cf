# Engine settings from the clock tree to GDS

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
export ENGINE_FLOW

# Parasitic estimates
# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's average of 51 ohm/um.
export LAYER_PARASITICS_FILE = $(ENGINE_FLOW)/parasitics.tcl

# Clock tree
# Timing repair after the tree runs in the hook, once the macros hang on the
# ungated tree and the port budgets count from the built tree.
export ENGINE_SDC = $(ENGINE_ROOT)/constraints/pfe_engine.sdc
export PRE_CTS_TCL = $(ENGINE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(ENGINE_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# The tree builder puts the 50 clock gates on a tree of their own, clustered
# by fours up to 168 um wide, which left 110 ps between register groups.
# Clusters of two gates at most 40 um wide halve that. CTS_ARGS replaces the
# stock arguments, so they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
	-macro_clustering_size 2 -macro_clustering_max_diameter 40

# Timing repair
# Hold keeps a margin of 5 ps for the few picoseconds that flat timing of the
# assembled top reads worse than the engine alone. With 10 ps the tree stage
# added 4,062 hold buffers in place of 2,659, many on the bank data nets,
# and the global route ended with 11 overflows at the banks' corners
# (GRT-0116); the two scan-input endpoints that engine_route_2 left 2.4 ps
# short at FF are mended by the ECO stage instead. Slew and capacitance are
# repaired with margins at the tree and on the global route, because the
# routed engine read 72 data pins over the 320 ps limit after repair to the
# limit itself. With a 20% margin (256 ps) the routed engine_route_2 still
# read 325 ps at FF on a 73-load net 33 um long. A margin of 30%, tried
# together with the 10 ps hold margin, changed the tree stage's cell count
# little (25,195 against 25,188) and did not reach that net, so the margin
# stays at 20% and the ECO stage repairs the routed misses.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Routing
# The clock nets are routed on M4 to M6 and the trunk nets with double
# spacing, and timing is repaired again on the global route.
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/global_route_report.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(ENGINE_FLOW)/final_report.tcl

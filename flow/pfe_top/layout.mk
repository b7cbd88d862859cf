# Top settings from the clock tree to GDS

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
export TOP_FLOW

# Engine views at each corner
ENGINE_FAST_LIB ?= $(subst _slow.lib,_fast.lib,$(ENGINE_LIB))
export ENGINE_LIB ENGINE_FAST_LIB

# Corners
# Repair sees the slow and the fast corner, each with the engine's own view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_FAST_LIB)

# Parasitic estimates
# Clock wires are estimated on M5, where the trunk and the upper tree run.
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/parasitics.tcl

# Clock tree
export TOP_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Timing repair
# Slew and capacitance are repaired with margins, because the routed wires
# load the nets more than the estimates.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_report.tcl

# The global route keeps what overflow is left in the channels for the
# detailed router, and the iterations that cannot remove it are cut short.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose

# ASAP7 has no antenna rules, and the antenna step clears the kept route.
export SKIP_ANTENNA_REPAIR = 1

# Skip the repair on the global route's parasitics, because each incremental
# route after it works on the overflow again and did not end within 25
# minutes. Timing is repaired after the tree only.
export SKIP_INCREMENTAL_REPAIR = 1

# Final report and GDS
# The engine's layout is merged from its own GDS.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
ENGINE_GDS ?= $(PROJECT)/build/pfe_engine/results/asap7/pfe_engine/base/6_final.gds
export ADDITIONAL_GDS = $(ENGINE_GDS)

# Reports
export SKIP_REPORT_METRICS = 1

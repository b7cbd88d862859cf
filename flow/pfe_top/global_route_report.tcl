# Global route figures

source $::env(TOP_FLOW)/stage_report.tcl
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -global_routing
top_report "global route"

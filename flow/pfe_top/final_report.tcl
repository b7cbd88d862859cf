# Final figures on extracted parasitics

source $::env(TOP_FLOW)/stage_report.tcl

# Time the built tree with the port budgets from its mean arrival
set ::clock_tree_built 1
source $::env(TOP_SDC)

# Read the extracted parasitics at each corner
# The flow reads them once for all corners, and the loads of the constraints
# read above count only after the parasitics are read again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
top_report "final"

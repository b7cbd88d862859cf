# Global route figures and repair

source $::env(TOP_FLOW)/stage_report.tcl
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -global_routing

# Repair on the global route, then route the whole design again
# The flow's incremental route after a repair works on the remaining
# overflow and did not end within 18 minutes, while a full global route takes
# about five. TOP_GRT_REPAIR = 0 leaves the repair out.
if {![info exists ::env(TOP_GRT_REPAIR)] || $::env(TOP_GRT_REPAIR) != 0} {
  top_report "global route before repair"
  repair_design_helper
  estimate_parasitics -global_routing

  repair_timing_helper -setup -max_buffer_percent 100

  # Repair hold with 10 ps in hand, because the detailed route took a
  # further 20 ps (SS) to 46 ps (FF) of hold from the global route's figures
  # in top_route_3. With 20 ps the repair kept revisiting endpoints that it
  # could not mend (the worst a scan input at -34.1 ps against the margin)
  # and had not ended after 2,200 iterations, so the iterations are capped.
  set ::env(HOLD_SLACK_MARGIN) 10
  repair_timing_helper -hold -max_buffer_percent 100 -max_iterations 1200
  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}
top_report "global route"

# Return the signal layers to M2 to M7
set_routing_layers -signal M2-M7

# Remove the guides on M8
# Nets at the M7 stream pins get a via guide up to M8, and the detailed
# router stops on any guide above its top layer.
set m8 [[ord::get_db_tech] findLayer M8]
set removed 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] eq $m8 || [$guide getViaLayer] eq $m8} {
      odb::dbGuide_destroy $guide
      incr removed
    }
  }
}
puts "global_route_report: $removed M8 guides removed"

# Global route figures

source $::env(TOP_FLOW)/stage_report.tcl
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -global_routing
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

# Global route preparation

# Give the global router M8 with no capacity
# With M7 as its top layer the global router copies every M6 obstruction of
# the engines onto M7, which leaves no vertical M7 track across an engine.
# With M8 as an empty top layer M7 keeps its tracks. The post-route hook
# returns the layers to M2 to M7 for the detailed router.
set_routing_layers -signal M2-M8
set_global_routing_layer_adjustment M8 1.0

# Leave out the incremental routes around the skipped repairs
# With the repairs skipped nothing changes between the flow's start and end
# of an incremental route, so it is not run.
if {[info commands ::global_route_full] eq ""} {
  rename ::global_route ::global_route_full
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      puts "global_route_prepare: incremental route left out"
      return
    }
    uplevel 1 [list ::global_route_full {*}$args]
  }
}

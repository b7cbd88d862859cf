# Global route preparation

# Leave out the incremental routes around the skipped repairs
# With the repairs skipped nothing changes between the flow's start and end
# of an incremental route, and its end would stop on the overflow over the
# engines, which the first route keeps.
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

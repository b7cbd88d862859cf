# Hold patch of the top on the routed database

# The final fix step brings every endpoint to its hold target before its
# route, and that route, of every net but the kept clock nets, moves hold
# again: in top_route_15 it took north port 3's out_data[137] into the
# spine's skid_data[137] from +12.0 to -12.4 ps at FF, and the flavour swap
# stage that follows could bring it only to -3.5 ps, since every cell on it
# was RVT already. This stage adds hold buffers on the paths that still
# miss, at any corner, after the swaps, and routes only the nets of the new
# buffers, so that no other net moves. Each path gets its buffers at the
# cell input along it with the most setup room at SS, as in the fix step.
# A path without setup room for a buffer gets flavour swaps instead, which
# need no route: in top_route_17, 18 endpoints of north port 0's out_data,
# fed from st_data through hold buffers and one LVT OA21, had 23.3 ps of
# setup at SS against the 45 ps that a buffer and the margin take, and one
# of them stayed at -1.0 ps of hold at FF (sign-off read the same).
# ECO_ODB is the swap stage's database and ECO_SPEF that stage's extracted
# wires, which stand unchanged, since a swap keeps every footprint and pin.

set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(ECO_WORK)
set min_layer M2
set max_layer M7
set empty_layer M8
set clock_layers M5-M7
set hold_master BUFx2_ASAP7_75t_R
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
# Hold target (ps) and the margin added at and from an engine's pins, for
# the difference between the engine's view and flat timing that the fix
# step allows for too; setup margin, and the setup that one buffer takes at
# SS (ps)
set hold_target [setting ECO_PATCH_HOLD_MARGIN 5.0]
set engine_margin [setting ECO_ENGINE_HOLD_MARGIN 15.0]
set setup_margin [setting ECO_SETUP_MARGIN 10.0]
set buffer_cost [setting ECO_HOLD_BUFFER_SETUP 35.0]
set buffer_delay {fast 10.0 typical 14.0 slow 25.0}

set corners {slow SS typical TT fast FF}
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
  foreach vt {L R SL} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

proc report_state {label} {
  set figures {}
  foreach corner {slow typical fast} {
    lappend figures [format "%s %.1f / %.1f" $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  puts [format "eco_patch: %s setup / hold (ps) %s; %d pins over the slew limit" $label [join $figures {, }] \
    [sta::max_slew_violation_count]]
}
report_state "routed"

proc is_engine_pin {pin} {
  return [expr {![catch {sta::sta_to_db_pin $pin} iterm] && $iterm ne "NULL" && $iterm ne "" \
    && [[[$iterm getInst] getMaster] isBlock]}]
}

# The missing paths, as lists of their pins, all read before any edit
set ends {}
foreach corner {fast typical slow} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max [expr {$hold_target + $engine_margin}]] {
    lappend ends [list $corner [get_property $path_end endpoint] [get_property $path_end slack] \
      [lmap point [get_property $path_end points] {get_property $point pin}]]
  }
}
set misses {}
set seen [dict create]
foreach end $ends {
  lassign $end corner endpoint slack path_pins
  set on_engine [expr {[is_engine_pin $endpoint] || [is_engine_pin [lindex $path_pins 0]]}]
  set deficit [expr {($on_engine ? $hold_target + $engine_margin : $hold_target) - $slack}]
  set endpoint_name [get_full_name $endpoint]
  if {$deficit <= 0 || [dict exists $seen $endpoint_name]} {
    continue
  }
  dict set seen $endpoint_name 1
  # The cell inputs of the path from its endpoint back, the startpoint left
  # out
  set inputs {}
  foreach pin [lreverse [lrange $path_pins 1 end]] {
    if {[get_property $pin direction] eq "input"
        && ![catch {sta::sta_to_db_pin $pin} iterm] && $iterm ne "NULL" && $iterm ne ""} {
      lappend inputs $pin
    }
  }
  lappend misses [list $corner $endpoint_name $slack $deficit $inputs]
  puts [format "eco_patch: %s hold %.1f ps at %s, %.1f ps under target" $corner $slack $endpoint_name $deficit]
}
set setup_at [dict create]
foreach miss $misses {
  foreach pin [lindex $miss 4] {
    set slack [get_property $pin slack_max]
    dict set setup_at [get_full_name $pin] [expr {$slack eq "" || $slack > 1e6 ? 1e6 : $slack}]
  }
}

# Each path's buffers go to its pin with the most room, the one nearest the
# endpoint among equals; a pin's room is its setup slack less the margin,
# counted in buffers, less the buffers planned there, and every other pin on
# the path keeps at most the slack left at that pin
proc pin_room {name} {
  global setup_at setup_margin buffer_cost
  return [expr {max(0, int(floor(([dict get $setup_at $name] - $setup_margin) / $buffer_cost)))}]
}
set wanted [dict create]
set skipped 0
set no_room {}
foreach miss $misses {
  lassign $miss corner endpoint_name slack deficit inputs
  set need [expr {min(4, int(ceil($deficit / [dict get $buffer_delay $corner])))}]
  set best 0
  set chosen ""
  foreach pin $inputs {
    set name [get_full_name $pin]
    set planned [expr {[dict exists $wanted $name] ? [lindex [dict get $wanted $name] 1] : 0}]
    set room [expr {$planned + [pin_room $name]}]
    if {$room > $best} {
      set chosen $pin
      set best $room
    }
  }
  set count [expr {min($need, $best)}]
  if {$count < 1} {
    puts "eco_patch: no setup room for a buffer on the path to $endpoint_name"
    lappend no_room $miss
    incr skipped
    continue
  }
  set name [get_full_name $chosen]
  set planned [expr {[dict exists $wanted $name] ? [lindex [dict get $wanted $name] 1] : 0}]
  if {$count > $planned} {
    dict set wanted $name [list $chosen $count]
    dict set setup_at $name [expr {[dict get $setup_at $name] - ($count - $planned) * $buffer_cost}]
  }
  set left [dict get $setup_at $name]
  foreach pin $inputs {
    set pin_name [get_full_name $pin]
    if {[dict get $setup_at $pin_name] > $left} {
      dict set setup_at $pin_name $left
    }
  }
}
puts "eco_patch: [llength $misses] endpoints under target, $skipped without setup room for a buffer"

# Flavour swaps on the paths without room for a buffer. A path's cells that
# have a slower flavour (SLVT to LVT, LVT to RVT), registers, clock gates
# and macros left out, are tried from the one with the most setup slack
# down, each swap read again at once on the unchanged wires: it stays only
# if every path through the cell keeps ECO_SETUP_MARGIN of setup at every
# corner, and the path's endpoint then gains hold. Swaps end at the target.
proc hold_at {endpoint corner} {
  set path_end [find_timing_paths -path_delay min -corner $corner -to [get_pins $endpoint]]
  return [expr {[llength $path_end] ? [get_property [lindex $path_end 0] slack] : 1e6}]
}
proc setup_through {pin} {
  set worst 1e6
  foreach corner {slow typical fast} {
    set path_end [find_timing_paths -path_delay max -corner $corner -through $pin]
    if {[llength $path_end]} {
      set worst [expr {min($worst, [get_property [lindex $path_end 0] slack])}]
    }
  }
  return $worst
}
set swapped 0
set swapped_cells [dict create]
foreach miss $no_room {
  lassign $miss corner endpoint_name slack deficit inputs
  set target [expr {$slack + $deficit}]
  set candidates {}
  foreach pin $inputs {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp {^(DLL|DHL|ICG|SDF|DFF|fakeram|pfe_engine)} $master] || [dict exists $swapped_cells $cell_name]
        || ![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem vt]} {
      continue
    }
    set slower $stem[expr {$vt eq "SL" ? "L" : "R"}]
    if {[[ord::get_db] findMaster $slower] eq "NULL"} {
      continue
    }
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    lappend candidates [list [setup_through $output] $cell $master $slower $output]
  }
  set before [hold_at $endpoint_name $corner]
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate room cell master slower output
    set now [hold_at $endpoint_name $corner]
    if {$now >= $target || $room < $setup_margin} {
      break
    }
    replace_cell $cell $slower
    set setup [setup_through $output]
    set after [hold_at $endpoint_name $corner]
    if {$setup < $setup_margin || $after <= $now} {
      replace_cell $cell $master
      puts [format "eco_patch: %s to %s undone (setup %.1f ps, hold %.1f to %.1f ps at %s)" \
        [get_full_name $cell] $slower $setup $now $after $corner]
      continue
    }
    dict set swapped_cells [get_full_name $cell] $slower
    incr swapped
    puts [format "eco_patch: %s to %s, setup through it %.1f ps, hold at %s %.1f to %.1f ps" \
      [get_full_name $cell] $slower $setup $endpoint_name $now $after]
  }
  puts [format "eco_patch: %s hold at %s %.1f to %.1f ps after the swaps" $endpoint_name $corner $before \
    [hold_at $endpoint_name $corner]]
}
puts "eco_patch: $swapped flavour swaps"
report_state "after the swaps"

if {[setting ECO_DRY_RUN 0]} {
  dict for {name entry} $wanted {
    puts "eco_patch: would put [lindex $entry 1] buffers at $name"
  }
  puts "eco_patch: dry run, nothing written"
  exit
}
if {![dict size $wanted]} {
  write_db $::env(ECO_OUT)
  puts "eco_patch: no buffer to place, wrote $::env(ECO_OUT) with $swapped flavour swaps"
  exit
}

# Lock every placed cell, so that only the new buffers move
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [[$inst getMaster] getName]
  }
}
# The swap stage may have left SLVT cells, and the filler placement wants
# fillers of every flavour that stands in a row (DPL-0050, 'No fillers found
# for SLVTN', in this stage's first run): each filler master joins with its
# twins of the other flavours
set twins {}
foreach name [lsort -unique $fillers] {
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem vt]} {
    foreach other {L R SL} {
      if {[[ord::get_db] findMaster $stem$other] ne "NULL"} {
        lappend twins $stem$other
      }
    }
  } else {
    lappend twins $name
  }
}
set fillers [lsort -unique $twins]
puts "eco_patch: fillers [join $fillers { }]"
remove_fillers
set locked_here {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_here $inst
  }
}

# Route globally as the flow does: M8 empty above the signal layers keeps
# M7's tracks over the engines (see global_route_prepare.tcl)
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set_routing_layers -signal $min_layer-$empty_layer -clock $clock_layers
set_global_routing_layer_adjustment $empty_layer 1.0
global_route -start_incremental -allow_congestion

set new_cells {}
set added 0
dict for {name entry} $wanted {
  lassign $entry pin count
  for {set step 0} {$step < $count} {incr step} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set buffer_name "eco_hold_patch_$added"
    set new [insert_buffer -buffer_cell $hold_master -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer_name -net_name "${buffer_name}_net"]
    lappend new_cells [sta::sta_to_db_inst $new]
    incr added
  }
  puts "eco_patch: $count buffers at $name"
}
puts "eco_patch: $added hold buffers"

# Legalize the new buffers two sites clear of their neighbours, as in the
# other ECO stages (DRT-1231 on a register pin beside a new cell with one)
set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 2 -right 2
detailed_placement
foreach inst $locked_here {
  $inst setPlacementStatus PLACED
}

# Route again only the nets of the new buffers
set changed_nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_patch: [dict size $changed_nets] nets to route again"
global_route -end_incremental -allow_congestion
set layer [[ord::get_db_tech] findLayer $empty_layer]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] eq $layer || [$guide getViaLayer] eq $layer} {
      odb::dbGuide_destroy $guide
    }
  }
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers

# Route in detail; a pin without an access point (DRT-1231) clears that
# net's wires, and the route runs again
for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $work/eco_patch_drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set cleared 0
  foreach {line pin} [lsort -unique [regexp -all -inline {Pin (\S+) does not have access point} $text]] {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
      puts "eco_patch: wires of [[$iterm getNet] getName] removed for $pin"
      incr cleared
    }
  }
  if {$attempt >= 5 || !$cleared} {
    error "eco_patch: detailed route failed: $message"
  }
}
set channel [open $work/eco_patch_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
if {$violations > 0} {
  error "eco_patch: the detailed route left $violations violations ($work/eco_patch_drc.rpt)"
}
write_db $work/eco_patch_unfilled.odb
filler_placement $fillers
global_connect
write_db $::env(ECO_OUT)
puts "eco_patch: wrote $::env(ECO_OUT)"

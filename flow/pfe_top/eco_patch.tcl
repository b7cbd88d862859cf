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
# Ahead of that, port registers whose clock arrival lies further from the
# mean of the top's registers than ECO_PORT_OFFSET_TARGET at some corner get
# the clock buffers in front of their clock gate, those that drive nothing
# else, swapped one flavour faster (or slower): in top_route_18 the own
# skew check read north port 0's six out_data registers behind one gate
# +41.2 ps from the mean at FF (-4.8 ps at SS), over the specification's
# 40 ps, behind a long trunk branch whose wire delay does not shrink at FF.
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

# Port registers' clock arrival against the mean of the top's registers, as
# the own skew check reads it: the mid-point of the early and late arrival
# at each corner, engines' registers left out, and a port register any
# register that a port's fan-out or an output's fan-in reaches first (the
# clock and scan_en left out, since functional mode holds scan_en)
set offset_target [setting ECO_PORT_OFFSET_TARGET 40.0]
source flow/pfe_top/clock_procs.tcl
proc arrival_at {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk]} {
    return {}
  }
  return [dict map {corner time} [dict get $found clk] {expr {$time * 1e12}}]
}
lassign [::clock_arrival::measure clk] clock_name register_arrivals arrival_means
set level_times {}
dict for {pin corners} $register_arrivals {
  dict for {corner time} $corners {
    dict lappend level_times $corner [expr {$time * 1e12}]
  }
}
set level_means [dict map {corner values} $level_times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
puts "eco_patch: level register mean (ps) [join [lmap {corner mean} $level_means {format {%s %.1f} $corner $mean}] {, }]"
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend port_inputs $port
  }
}
set port_cells [dict create]
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat -trace_arcs enabled] {
  if {![$pin is_top_level_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  if {![$pin is_top_level_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
proc worst_offset {pins} {
  global level_means
  set worst 0.0
  foreach pin $pins {
    dict for {corner time} [arrival_at $pin] {
      set offset [expr {$time - [dict get $level_means $corner]}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
  }
  return $worst
}
# The clock gate or buffer that drives a register's clock pin, and the
# buffers in front of it that drive nothing else, nearest first
proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return [get_cells -of_objects $pin]
    }
  }
  return ""
}
proc clock_chain {pin} {
  set driver [net_driver [get_nets -of_objects $pin]]
  if {$driver eq ""} {
    return {}
  }
  set chain {}
  set cell $driver
  while 1 {
    set input [get_pins -quiet [get_full_name $cell]/[expr {[string match ICG* [get_property $cell ref_name]] ? "CLK" : "A"}]]
    if {$input eq ""} {
      break
    }
    set net [get_nets -quiet -of_objects $input]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] != 2} {
      break
    }
    set next [net_driver $net]
    if {$next eq "" || ![string match BUF* [get_property $next ref_name]]} {
      break
    }
    lappend chain $next
    set cell $next
  }
  return [list $driver $chain]
}
set offset_gates [dict create]
dict for {pin corners} $register_arrivals {
  if {![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  set offset [worst_offset [list $pin]]
  if {abs($offset) > $offset_target} {
    lassign [clock_chain $pin] gate chain
    if {$gate ne ""} {
      dict set offset_gates [get_full_name $gate] [list $gate $chain]
      puts [format "eco_patch: port register %s %+.1f ps from the mean, behind %s" [get_full_name $pin] $offset [get_full_name $gate]]
    }
  }
}
# A late gate loses the delay buffers in front of it one at a time, until
# its registers are within the target; an early one is only reported. Then
# the inputs of the gate's registers and of the gate itself that lack setup
# get their paths' cells one flavour faster, each swap read again at once
# and undone unless the input gains setup and every path through the cell
# keeps the hold target.
# The shortened clock net is routed again with the hold buffers' nets.
set route_nets [dict create]
set clock_cuts 0
set setup_swaps 0
dict for {gate_name entry} $offset_gates {
  lassign $entry gate chain
  set group {}
  set output [lindex [get_pins -of_objects $gate -filter "direction == output"] 0]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend group $pin
    }
  }
  set before [worst_offset $group]
  if {$before < 0} {
    puts [format "eco_patch: %d registers behind %s %+.1f ps from the mean, early: left as they are" \
      [llength $group] $gate_name $before]
    continue
  }
  set clock_input [sta::sta_to_db_pin [get_pins [get_full_name $gate]/[expr {[string match ICG* [get_property $gate ref_name]] ? "CLK" : "A"}]]]
  while {[worst_offset $group] > $offset_target} {
    set net [$clock_input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || ![string match clkdelay_* [[$driver getInst] getName]]} {
      puts "eco_patch: no delay buffer left in front of $gate_name"
      break
    }
    set name [[$driver getInst] getName]
    if {![shorten_chain [list $clock_input]]} {
      break
    }
    dict set route_nets [[$clock_input getNet] getName] [$clock_input getNet]
    incr clock_cuts
    puts [format "eco_patch: %s taken out in front of %s, offset %+.1f ps (the shortened net unextracted)" $name $gate_name \
      [worst_offset $group]]
  }
  # Setup into the gate's registers and into the gate's own enable, whose
  # clock now comes earlier too
  set receivers [list $gate]
  foreach pin $group {
    lappend receivers [get_cells -of_objects $pin]
  }
  foreach receiver $receivers {
    foreach input [get_pins -of_objects $receiver -filter "direction == input"] {
      if {[get_property $input is_clock]} {
        continue
      }
      set slack [get_property $input slack_max]
      if {$slack eq "" || $slack >= $setup_margin} {
        continue
      }
      set path_end [lindex [find_timing_paths -path_delay max -to $input] 0]
      set candidates {}
      foreach point [get_property $path_end points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] ne "output" || [catch {get_cells -of_objects $point_pin} cell] || $cell eq ""} {
          continue
        }
        set master [get_property $cell ref_name]
        if {[regexp {^(DLL|DHL|ICG|SDF|DFF|fakeram|pfe_engine)} $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
          continue
        }
        set faster $stem[expr {$vt eq "R" ? "L" : "SL"}]
        if {[[ord::get_db] findMaster $faster] eq "NULL"} {
          continue
        }
        set hold [get_property $point_pin slack_min]
        lappend candidates [list [expr {$hold eq "" ? 1e6 : $hold}] $cell $master $faster $point_pin]
      }
      foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate hold cell master faster point_pin
        set now [get_property $input slack_max]
        if {$now >= $setup_margin} {
          break
        }
        if {$hold < $hold_target} {
          break
        }
        replace_cell $cell $faster
        set after [get_property $input slack_max]
        set hold_after [get_property $point_pin slack_min]
        if {$after <= $now || ($hold_after ne "" && $hold_after < $hold_target)} {
          replace_cell $cell $master
          continue
        }
        incr setup_swaps
        puts [format "eco_patch: %s to %s, setup at %s %.1f to %.1f ps, hold through it %.1f ps" \
          [get_full_name $cell] $faster [get_full_name $input] $now $after $hold_after]
      }
      puts [format "eco_patch: setup at %s %.1f to %.1f ps" [get_full_name $input] $slack [get_property $input slack_max]]
    }
  }
  puts [format "eco_patch: %d registers behind %s, offset %+.1f to %+.1f ps" [llength $group] $gate_name $before \
    [worst_offset $group]]
}
puts "eco_patch: $clock_cuts clock delay buffers taken out, $setup_swaps cells one flavour faster"
report_state "after the clock edits (shortened nets unextracted)"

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
if {![dict size $wanted] && ![dict size $route_nets]} {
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
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 2 -right 2
  detailed_placement
}
foreach inst $locked_here {
  $inst setPlacementStatus PLACED
}

# Route again only the nets of the new buffers
set changed_nets $route_nets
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

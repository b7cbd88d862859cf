# Buffer ECO on the routed database

# Hold misses that the flavour swaps cannot mend and data pins over the slew
# limit, both read on the extracted wires, get buffers. Only the nets of the
# new buffers lose their wires and are routed again; the other cells stay
# locked in place.
set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(ECO_WORK)
set hold_target [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3.0}]
set hold_buffer BUFx2_ASAP7_75t_R
set min_layer $::env(ECO_MIN_LAYER)
set max_layer $::env(ECO_MAX_LAYER)
set clock_layers $::env(ECO_CLOCK_LAYERS)

# Read both corners, with the level's macro views
# The clock step reads the typical corner alone, where the clock slew limit
# applies.
if {$::env(ECO_STEP) eq "clock"} {
  set corners {typical TT}
} else {
  set corners {slow SS fast FF}
}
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

# Extract the routed wires in a session of its own
# Extraction drops the router's patches from the database, so that session
# never writes it.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/eco_route.spef
  puts "eco_route: wrote $work/eco_route.spef"
  exit
}

# Time the flow's constraints, with scan_en free as in repair
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(ECO_SDC)
set clock_list $work/eco_route_clock_nets.txt
if {$::env(ECO_STEP) eq "clock"} {
  # List the clock nets that drive a register clock pin over the clock
  # slew limit at TT, with their worst pin
  read_spef -corner typical $work/eco_route.spef
  set limit $::env(ECO_CLOCK_SLEW_LIMIT)
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.95 * $limit} {
      continue
    }
    set name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    if {![dict exists $found $name] || [lindex [dict get $found $name] 1] < $slew} {
      dict set found $name [list [get_full_name $pin] $slew]
    }
  }
  set channel [open $clock_list w]
  dict for {name entry} $found {
    lassign $entry pin slew
    puts $channel [list $pin $slew $name]
    puts [format "eco_route: clock net %s reaches %.1f ps at TT (%s)" $name $slew $pin]
  }
  close $channel
  puts "eco_route: [dict size $found] clock nets over [expr {0.95 * $limit}] ps at TT, listed in $clock_list"
  exit
}
read_spef -corner slow $work/eco_route.spef
read_spef -corner fast $work/eco_route.spef

proc report_state {label} {
  set slews [sta::max_slew_violation_count]
  puts [format "eco_route: %s setup %.1f ps (slow), hold %.1f ps (fast), %.1f ps (slow), %d pins over the slew limit" \
    $label [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
    [sta::worst_slack -min -corner slow] $slews]
}
report_state "routed"

# Record the cells, take the fillers out and lock every placed cell
set original [dict create]
set fillers {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] 1
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [[$inst getMaster] getName]
  }
}
set fillers [lsort -unique $fillers]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Start an incremental global route with the flow's layers
# A level whose flow routes globally with an empty layer above its top
# signal layer (the top's M8, which keeps M7's tracks over the engines)
# names it in ECO_EMPTY_LAYER, and its guides there are removed before the
# detailed route.
set empty_layer [expr {[info exists ::env(ECO_EMPTY_LAYER)] ? $::env(ECO_EMPTY_LAYER) : ""}]
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
if {$empty_layer ne ""} {
  set_routing_layers -signal $min_layer-$empty_layer -clock $clock_layers
  set_global_routing_layer_adjustment $empty_layer 1.0
} else {
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
}
global_route -start_incremental -allow_congestion

# Repair setup on the extracted wires (ECO_SETUP_MARGIN, in ps, turns it on)
# In top_route_8 the worst setup paths inside the top ran long wires behind
# buffers of two to three drive strengths that the placement repair had put
# there (slews of 200 to 250 ps into BUFx2 on the router's broadcast_fields
# and the spine's turn_copy, -68.8 ps at SS). repair_timing sizes cells on
# the extracted wires; the cells that it resizes or moves lose their lock
# and their nets are routed again, the rest stay where they are.
set setup_changed {}
set setup_added 0
if {$::env(ECO_STEP) eq "apply" && [info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  set before [dict create]
  set changed_names [dict create]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  # The resizer needs the platform's wire resistance. It sizes and swaps
  # only: its rebuffering stopped on the top's routed database (RSZ-0074, no
  # tree from the global routes of a north strip net).
  source $platform/setRC.tcl
  repair_timing -setup -setup_margin [expr {$::env(ECO_SETUP_MARGIN) / 1000.0}] -skip_gate_cloning \
    -skip_buffer_removal -skip_buffering -skip_last_gasp
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend setup_changed $inst
      dict set changed_names $name 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] \
        && ![dict exists $changed_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set setup_added [expr {[llength [$block getInsts]] - [dict size $before]}]
  puts "eco_route: setup repair resized or moved [llength $setup_changed] cells and added $setup_added"
  report_state "after setup repair (new nets unextracted)"
}

# Mend each clock net of the clock step's list (step clock_apply)
# A leaf buffer that the tree left far from its registers (in engine_route_3
# a BUFx12 at 189.6, 17.1 um with five or six registers 50 to 60 um away
# beyond the context macro, and only the tree's dummy load beside it) gives
# them a slow edge through the wire. ECO_CLOCK_ACTION chooses the mend:
#  move   the leaf buffer and its dummy loads go to the centre of its
#         registers, so the long wire moves in front of the buffer, where
#         its parent's stronger net drives it, and the tree keeps its depth;
#  split  the loads farther from the driver than half the farthest one move
#         to a new clock buffer at their centre (adds a stage: engine_route_4).
# The step routes only the nets that it touched, and writes its own
# database, which the apply step reads after a new extraction.
set clock_added 0
set clock_moved {}
if {$::env(ECO_STEP) eq "clock_apply"} {
  if {![file exists $clock_list]} {
    error "eco_route: no clock net list $clock_list; run the clock step first"
  }
  set channel [open $clock_list]
  set clock_nets [split [string trim [read $channel]] "\n"]
  close $channel
  set action [expr {[info exists ::env(ECO_CLOCK_ACTION)] ? $::env(ECO_CLOCK_ACTION) : "move"}]
  if {$action ni {move split}} {
    error "eco_route: ECO_CLOCK_ACTION is $action, not move or split"
  }
  set clock_buffer [expr {[info exists ::env(ECO_CLOCK_BUFFER)] ? $::env(ECO_CLOCK_BUFFER) : "BUFx4_ASAP7_75t_L"}]
  foreach line $clock_nets {
    if {$line eq ""} {
      continue
    }
    lassign $line pin_name slew net_name
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      error "eco_route: clock pin $pin_name of the list is not in the design"
    }
    set net [get_nets -of_objects $pin]
    set dnet [sta::sta_to_db_net $net]
    if {[$dnet getName] ne $net_name} {
      error "eco_route: clock pin $pin_name is on [$dnet getName], not on $net_name as listed"
    }
    set driver [$dnet getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco_route: clock net [$dnet getName] has no driver"
    }
    lassign [$driver getAvgXY] found x0 y0
    # Registers, and the tree's dummy loads (cells whose outputs drive nothing)
    set loads {}
    set dummies {}
    set farthest 0
    foreach load_pin [get_pins -of_objects $net -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $load_pin]
      set load_inst [$iterm getInst]
      set driven 0
      foreach out [$load_inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set driven 1
        }
      }
      if {!$driven} {
        lappend dummies $load_inst
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      lappend loads [list $distance $x $y $load_pin]
      set farthest [expr {max($farthest, $distance)}]
    }
    if {[llength $loads] == 0 || $farthest < 10 * $dbu} {
      puts "eco_route: clock net [$dnet getName] left as it is (its loads lie within 10 um)"
      continue
    }
    if {$action eq "move"} {
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
        error "eco_route: clock net [$dnet getName] is driven by [$inst getName], not a tree buffer"
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads]))}]
      foreach cell [concat [list $inst] $dummies] {
        set master [$cell getMaster]
        $cell setPlacementStatus PLACED
        $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        lappend clock_moved $cell
      }
      puts [format "eco_route: clock net %s (%.1f ps at TT): %s and %d dummy loads moved from %.1f, %.1f to %.1f, %.1f um, the centre of %d registers" \
        [$dnet getName] $slew [$inst getName] [llength $dummies] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $loads]]
      continue
    }
    set far [lmap load $loads {expr {[lindex $load 0] > $farthest / 2.0 ? $load : [continue]}}]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]))}]
    set buffer "eco_clock_$clock_added"
    set inserted [insert_buffer -buffer_cell $clock_buffer -net $net \
      -load_pins [lmap load $far {lindex $load 3}] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer -net_name "${buffer}_net"]
    # insert_buffer makes the name unique with a number of its own
    if {[catch {sta::sta_to_db_inst $inserted} buffer_inst] || $buffer_inst eq "NULL" || $buffer_inst eq ""} {
      error "eco_route: the clock buffer $buffer was not inserted"
    }
    set buffer [$buffer_inst getName]
    foreach iterm [$buffer_inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    puts [format "eco_route: clock net %s (%.1f ps at TT) split, %d of %d loads behind %s at %.1f, %.1f um" \
      [$dnet getName] $slew [llength $far] [llength $loads] $buffer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr clock_added
  }
  puts "eco_route: [llength $clock_moved] clock cells moved, $clock_added clock buffers added"
}

# Put a buffer in front of each load pin that misses hold
# The buffer stands beside the pin, so it adds its own delay and little
# wire. A pin that misses by more than one buffer's delay gets one more in
# the next round.
# ECO_HOLD_ENDPOINTS (100) and ECO_HOLD_ROUNDS (3) bound the work: the
# top misses hold at thousands of endpoints, the engine at about a hundred.
set hold_added 0
set hold_endpoints [expr {[info exists ::env(ECO_HOLD_ENDPOINTS)] ? $::env(ECO_HOLD_ENDPOINTS) : 100}]
set hold_rounds [expr {[info exists ::env(ECO_HOLD_ROUNDS)] ? $::env(ECO_HOLD_ROUNDS) : 3}]
for {set round 0} {$::env(ECO_STEP) eq "apply" && $round < $hold_rounds} {incr round} {
  # Both corners: the top's worst hold in top_route_8 was at SS (-55.8 ps),
  # where the fast corner's list did not reach.
  if {[sta::worst_slack -min -corner fast] >= $hold_target && [sta::worst_slack -min -corner slow] >= $hold_target} {
    break
  }
  set pins {}
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count $hold_endpoints \
        -endpoint_path_count 1 -slack_max $hold_target] {
      lappend pins [get_property $path_end endpoint]
    }
  }
  set pins [lsort -unique $pins]
  set skipped 0
  foreach pin $pins {
    # Ports, and pins without 20 ps of setup slack for the buffer, keep theirs
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
      incr skipped
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < 20.0} {
      incr skipped
      continue
    }
    set net [get_nets -of_objects $pin]
    lassign [$iterm getAvgXY] found x y
    set buffer "eco_hold_$hold_added"
    insert_buffer -buffer_cell $hold_buffer -net $net -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer -net_name "${buffer}_net"
    incr hold_added
  }
  report_state "hold round $round, [expr {[llength $pins] - $skipped}] buffers, $skipped pins skipped"
}

# Split each net that drives a pin over the slew limit
# repair_design reads no extracted wires and found none of the 15 pins of
# engine_route_2 that sign-off reads over 320 ps at FF, all on one net of 73
# loads spread over 33 um. The loads of such a net farther from its driver
# than its middle load move to a new buffer at their centre. Where that
# centre lies more than ECO_SLEW_MIDWAY um (50) from the driver, the buffer
# stands halfway along instead: at the centre, the long wire stayed in front
# of it and its own input became the slow pin (top_route_8, 504.2 ps at SS).
set slew_buffer BUFx8_ASAP7_75t_L
set slew_limit [expr {[info exists ::env(ECO_SLEW_LIMIT)] ? $::env(ECO_SLEW_LIMIT) : 320.0}]
set slew_target [expr {$slew_limit * 0.95}]
set slew_midway [expr {[info exists ::env(ECO_SLEW_MIDWAY)] ? $::env(ECO_SLEW_MIDWAY) : 50.0}]
set slow_nets [dict create]
foreach pin [expr {$::env(ECO_STEP) eq "apply" ? [get_pins -hierarchical *] : {}}] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_target} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  dict set slow_nets [get_full_name $net] $net
}
set slew_added 0
dict for {name net} $slow_nets {
  set dnet [sta::sta_to_db_net $net]
  set driver [$dnet getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $pin]
  }
  if {[llength $loads] < 2} {
    continue
  }
  set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]))}]
  set where "at their centre"
  if {abs($x - $x0) + abs($y - $y0) > $slew_midway * $dbu} {
    set x [expr {round(($x + $x0) / 2.0)}]
    set y [expr {round(($y + $y0) / 2.0)}]
    set where "halfway to their centre"
  }
  set buffer "eco_slew_$slew_added"
  insert_buffer -buffer_cell $slew_buffer -net $net -load_pins [lmap load $far {lindex $load 3}] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $buffer -net_name "${buffer}_net"
  puts "eco_route: $name split, [llength $far] of [llength $loads] loads behind $buffer $where"
  incr slew_added
}
puts "eco_route: $clock_added clock buffers, $hold_added hold buffers, $slew_added slew buffers"
report_state "after the edits (new nets unextracted)"

if {$clock_added + [llength $clock_moved] + [llength $setup_changed] + $setup_added + $hold_added + $slew_added == 0} {
  file copy -force $::env(ECO_ODB) $::env(ECO_OUT)
  puts "eco_route: nothing to change, routed database copied"
  exit
}

# Legalize the new cells only, two sites clear of their neighbours
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $original [$inst getName]]} {
    lappend new_cells $inst
  }
}
# Two sites: with one, the ECO of engine_route_5 (193 hold buffers and 12
# moved clock cells) left two register pins beside new cells without an
# access point (DRT-1231), one of them on a new net that could not be
# cleared.
set_placement_padding -instances [get_cells [lmap inst [concat $new_cells $clock_moved $setup_changed] {$inst getName}]] -left 2 -right 2
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net of a new or moved cell and route those nets
# again
set changed {}
foreach inst [concat $new_cells $clock_moved $setup_changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_route: [dict size $changed] nets to route again"
global_route -end_incremental -allow_congestion
if {$empty_layer ne ""} {
  set layer [[ord::get_db_tech] findLayer $empty_layer]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[$guide getLayer] eq $layer || [$guide getViaLayer] eq $layer} {
        odb::dbGuide_destroy $guide
      }
    }
  }
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
}

# With ECO_ROUTE_ALL = 1 every net loses its wires and keeps its guides
# The router stopped on DRT-1231 in the ripup iterations of the ECO routes
# of engine_route_5 and top_route_9, each time on the scan enable pin of a
# register whose net the ECO had not touched, a new one on each attempt;
# the engine's second attempt also ended with 49 violations. A net that is
# routed from the start has its access points computed; the full route
# along the kept guides is what the top's clock ECO does.
# With ECO_KEEP_CLOCK_WIRES = 1 the clock nets that the ECO did not change
# keep their wires, so that the clock arrivals on which hold was repaired
# stand: in top_route_10 the full route moved the west engines' clock pins
# 33 ps later and turned hold at FF from -2.8 to -27.5 ps.
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL) == 1} {
  set keep_clock [expr {[info exists ::env(ECO_KEEP_CLOCK_WIRES)] && $::env(ECO_KEEP_CLOCK_WIRES) == 1}]
  set destroyed 0
  set kept 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      if {$keep_clock && [$net getSigType] eq "CLOCK" && ![dict exists $changed [$net getName]]} {
        incr kept
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco_route: wires of $destroyed nets removed, guides kept"
  if {$keep_clock} {
    puts "eco_route: wires of $kept clock nets kept"
  }
}

# Route in detail, and again after each pin without an access point
# The router can stop on a pin of a net that the ECO did not touch
# (DRT-1231). That net loses its wires too, and the route runs again.
set log_file $::env(ECO_LOG)
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $work/eco_route_drc.rpt -verbose 1} message]} {
    break
  }
  set text $message
  if {[file exists $log_file]} {
    set channel [open $log_file]
    append text "\n" [read $channel]
    close $channel
  }
  set pins [lsort -unique [regexp -all -inline {Pin (\S+) does not have access point} $text]]
  set cleared 0
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
      puts "eco_route: wires of [[$iterm getNet] getName] removed for $pin"
      incr cleared
    }
  }
  if {$attempt >= 3 || !$cleared} {
    error "eco_route: detailed route failed: $message"
  }
}
# A route that ends with violations fails the stage
set channel [open $work/eco_route_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
if {$violations > 0} {
  error "eco_route: the detailed route left $violations violations ($work/eco_route_drc.rpt)"
}
filler_placement $fillers
global_connect
write_db $::env(ECO_OUT)
puts "eco_route: wrote $::env(ECO_OUT)"

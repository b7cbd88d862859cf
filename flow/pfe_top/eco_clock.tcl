# Top clock balance and slew repair on the routed database

set platform $::env(FLOW_HOME)/platforms/asap7

# Read both corners, with the engine's views
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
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

# Extract the routed wires in a session of its own
# Extraction drops the router's patches from the database, so this session
# never writes it.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  puts "eco_clock: wrote $::env(ECO_SPEF)"
  exit
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
source /opt/signoff/sdc.tcl
set ::env(ENGINE_LIB) [lindex $::env(ECO_SLOW_LIBS) 0]
set ::env(ENGINE_FAST_LIB) [lindex $::env(ECO_FAST_LIBS) 0]
source flow/pfe_top/stage_report.tcl
source flow/pfe_top/clock_procs.tcl

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Give the extracted register arrivals behind each clock tap in ps
# A register's time is its slow arrival averaged with its fast deviation
# from the mean scaled to the slow corner, as in the tree's balancing.
proc tap_groups {} {
  lassign [::clock_arrival::measure clk] name pins means
  set scale [expr {[dict get $means slow] / [dict get $means fast]}]
  set groups [dict create]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match DLL* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set time [expr {([dict get $corners slow] + ([dict get $corners fast] - [dict get $means fast]) * $scale \
      + [dict get $means slow]) / 2 * 1e12}]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 80 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[string match clktap_* [$inst getName]]} {
        dict lappend groups [$inst getName] $time
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return $groups
}

# Measure the taps on the extracted wires
# The tree is balanced on placement estimates. In the routed development
# top (top_route_6) the taps fed from the hub came 30 to 50 ps later than
# estimated and the north strip's taps 20 to 35 ps earlier, which left
# hold misses of up to 50 ps at FF from the north strip into the spine.
set groups [tap_groups]
dict for {tap times} $groups {
  puts [format "eco_clock: %s %d registers at %.1f ps" $tap [llength $times] [average $times]]
}

# Aim every tap at the engines' registers
# An engine's registers sit between the clock tree paths of its view behind
# its clock pin, whose arrival on the extracted wires the top reads. Their
# middle, blended over the corners as the taps are, is the target. In
# top_route_8 the stage delayed every tap to the latest one (clktap_129,
# 80 to 180 ps behind the others behind six of the tree's delay buffers),
# which put the top's registers about 100 ps behind the engines' and cost
# setup into the engines and hold out of them.
lassign [::clock_arrival::measure clk] name pins means
set scale [expr {[dict get $means slow] / [dict get $means fast]}]
set paths [engine_tree_paths]
set engine_times {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set arrival [clock_pin_arrival [$inst getName]/clk]
  if {![dict exists $arrival slow] || ![dict exists $arrival fast]} {
    error "eco_clock: no clock arrival at [$inst getName]/clk"
  }
  set slow [expr {[dict get $arrival slow] + ([dict get $paths slow min] + [dict get $paths slow max]) / 2.0}]
  set fast [expr {[dict get $arrival fast] + ([dict get $paths fast min] + [dict get $paths fast max]) / 2.0}]
  set time [expr {($slow + ($fast - [dict get $means fast] * 1e12) * $scale + [dict get $means slow] * 1e12) / 2}]
  lappend engine_times $time
  puts [format "eco_clock: %s clock pin %.1f ps (slow), %.1f ps (fast), registers at %.1f ps" \
    [$inst getName] [dict get $arrival slow] [dict get $arrival fast] $time]
}
if {![llength $engine_times]} {
  error "eco_clock: no engine found"
}
set target [average $engine_times]
puts [format "eco_clock: target %.1f ps, the mean of the engines' registers (tree path %.1f to %.1f ps slow)" \
  $target [dict get $paths slow min] [dict get $paths slow max]]

# Delay each early tap with buffers at its input, and take the tree's delay
# buffers out in front of a late one
# A BUFx4 stage took 24 ps at the slow corner in the tree's balancing. A tap
# gets a buffer only when it is three quarters of a stage early, and loses
# one when it is half a stage late.
set stage_delay 24.0
set counts [dict create]
set cuts [dict create]
dict for {tap times} $groups {
  set deficit [expr {$target - [average $times]}]
  set count [expr {min(6, int(floor($deficit / $stage_delay + 0.25)))}]
  if {$count >= 1} {
    dict set counts $tap $count
  } elseif {$deficit < -$stage_delay / 2} {
    dict set cuts $tap [expr {int(round(-$deficit / $stage_delay))}]
  }
}
if {![dict size $counts] && ![dict size $cuts]} {
  puts "eco_clock: every tap within three quarters of a stage of the target"
}
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set changed_nets {}
set new_buffers {}
set added 0
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [[$inst getMaster] getName]
  }
}
set fillers [lsort -unique $fillers]
remove_fillers

# Lock every cell, so that legalizing moves only the new buffers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Take delay buffers out in front of the late taps
# This comes before the incremental global route, which then routes the
# shortened nets from the start.
set removed 0
dict for {tap count} $cuts {
  set input [[$block findInst $tap] findITerm A]
  set taken 0
  while {$taken < $count && [shorten_chain [list $input]]} {
    incr taken
  }
  lappend changed_nets [$input getNet]
  incr removed $taken
  puts [format "eco_clock: %s %.1f ps late, %d of %d delay buffers taken out in front" $tap \
    [expr {[average [dict get $groups $tap]] - $target}] $taken $count]
}

# Route every net globally as the flow does, then mark the changes
# The router needs an empty M8 on top to keep M7's tracks over the engines
# (see global_route_prepare.tcl) and keeps the overflow at the spine's
# centre for the detailed router, which left none in the routed database.
set_routing_layers -signal M2-M8 -clock M5-M7
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental -allow_congestion -congestion_iterations 5
dict for {tap count} $counts {
  set times [dict get $groups $tap]
  set tap_inst [$block findInst $tap]
  set input [$tap_inst findITerm A]
  set previous [$input getNet]
  lappend changed_nets $previous
  $input disconnect
  lassign [$tap_inst getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $master "clkeco_$added"]
    set net [odb::dbNet_create $block "clkeco_net_$added"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend changed_nets $net
    lappend new_buffers [$buffer getName]
    set previous $net
    incr added
  }
  $input connect $previous
  puts [format "eco_clock: %s %.1f ps early, %d buffers in front" $tap [expr {$target - [average $times]}] $count]
}
puts "eco_clock: $added buffers added, $removed taken out"

# Repair data slew on the extracted wires
# top_route_7 read 40 data pins over the 320 ps limit at SS (worst 441.8 ps),
# most of them in the router at the spine's centre, where the global route
# keeps its overflow and the routed wires run longer than estimated. Only
# buffers are added and cells swapped within their footprint, so that the
# locked cells keep their places.
set count_before [llength [$block getInsts]]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint
set repaired [expr {[llength [$block getInsts]] - $count_before}]
puts "eco_clock: $repaired buffers added by slew repair"

# A cell that the repair sized may be wider than before, and stays locked
# where it stood: in top_route_15 an INVx2 that it sized in place overlapped
# a delay buffer of the tree, and sign-off's placement check failed. Such
# cells are unlocked, so that the legalization below moves them too.
set sized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    incr sized
  }
}
puts "eco_clock: $sized cells sized by slew repair, free to move in the legalization"
if {$added == 0 && $removed == 0 && $repaired == 0} {
  file copy -force $::env(ECO_ODB) $::env(ECO_OUT)
  puts "eco_clock: nothing to change, routed database copied"
  exit
}

# Legalize the new buffers only, two sites clear of their neighbours
# In the first run on top_route_7 a new buffer that abutted a register left
# its scan enable pin without an access point (DRT-1231), and routing that
# net again did not help.
if {[llength $new_buffers]} {
  set_placement_padding -instances [get_cells $new_buffers] -left 2 -right 2
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# Remove the guides on M8 and route in detail on M2 to M7
# The detailed router stops on any guide above its top layer. It keeps the
# wires of the nets that were not changed.
set m8 [[ord::get_db_tech] findLayer M8]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] eq $m8 || [$guide getViaLayer] eq $m8} {
      odb::dbGuide_destroy $guide
    }
  }
}
set_routing_layers -signal M2-M7 -clock M5-M7

# Route every net in detail again along its guides
# With the wires of the unchanged nets kept, the detailed router stopped
# three times on top_route_7 with DRT-1231 on a scan enable pin of a net that
# the ECO had not touched (u_router/broadcast_fields[52]), also after that
# net had lost its wires. Each net therefore loses its wires and keeps its
# global-route guides, so the router sees every pin free, as in the flow's
# own detailed route.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_clock: wires of $destroyed nets removed, guides kept"
detailed_route -output_drc $::env(ECO_WORK)/eco_clock_drc.rpt -verbose 1 \
  -droute_end_iter 64
filler_placement $fillers
global_connect
write_db $::env(ECO_OUT)
puts "eco_clock: wrote $::env(ECO_OUT)"

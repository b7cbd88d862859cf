# Engine timing ECO on the routed database

# Swap threshold-voltage flavours only
# Every flavour of a cell has the same footprint and pins, so the routed
# wires stay valid and the database needs no new routing, only a new GDS.
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(ENGINE_RESULTS)
set setup_target [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 3.0}]
set hold_target [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3.0}]

# Read both corners
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
read_db $results/5_route_routed.odb
set block [ord::get_db_block]

# Time the flow's constraints, with scan_en free as in repair
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(ENGINE_SDC)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_eco.spef
read_spef -corner slow $results/5_eco.spef
read_spef -corner fast $results/5_eco.spef

proc report_slack {label} {
  puts [format "eco: %s setup %.1f ps (slow), hold %.1f ps (fast), %.1f ps (slow)" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}
report_slack "routed"

# Give a cell's master in another flavour, or nothing
proc flavour {cell vt} {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem old]} {
    return ""
  }
  if {$old eq $vt || [[ord::get_db] findMaster $stem$vt] eq "NULL"} {
    return ""
  }
  return $stem$vt
}

# List the combinational cells on a path
# With flops set, the launching scan flop counts too, since a slower
# flavour of it delays every path that it starts.
proc path_cells {path_end {flops 0}} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[regexp {^(DFF|DLL|DHL|ICG|fakeram)} $ref] || (!$flops && [string match SDF* $ref])} {
      continue
    }
    lappend cells $cell
  }
  return $cells
}

# Speed up setup paths with SLVT cells
set swapped 0
for {set round 0} {$round < 6} {incr round} {
  if {[sta::worst_slack -max -corner slow] >= $setup_target} {
    break
  }
  # Collect the cells before any swap, since a swap ends the path objects
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
      -endpoint_path_count 4 -slack_max $setup_target] {
    lappend cells {*}[path_cells $path_end]
  }
  set changed 0
  foreach cell [lsort -unique $cells] {
    set master [flavour $cell SL]
    if {$master ne ""} {
      replace_cell $cell $master
      incr changed
    }
  }
  incr swapped $changed
  report_slack "setup round $round, $changed cells to SLVT"
  if {!$changed} {
    break
  }
}

# Slow down hold paths where setup has room
# A cell goes one flavour slower (SLVT to LVT, LVT to RVT) when every path
# through it keeps 30 ps of setup slack at the slow corner.
for {set round 0} {$round < 6} {incr round} {
  if {[sta::worst_slack -min -corner fast] >= $hold_target} {
    break
  }
  set cells {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
      -endpoint_path_count 4 -slack_max $hold_target] {
    lappend cells {*}[path_cells $path_end 1]
  }
  set changed 0
  foreach cell [lsort -unique $cells] {
    set old [[[sta::sta_to_db_inst $cell] getMaster] getName]
    set master [flavour $cell [expr {[string match *_SL $old] ? "L" : "R"}]]
    if {$master eq ""} {
      continue
    }
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    if {[get_property $output slack_max] < 30.0} {
      continue
    }
    set setup [sta::worst_slack -max -corner slow]
    replace_cell $cell $master
    if {[sta::worst_slack -max -corner slow] < min($setup_target, $setup)} {
      replace_cell $cell $old
      continue
    }
    incr changed
  }
  incr swapped $changed
  report_slack "hold round $round, $changed cells slower"
  if {!$changed} {
    break
  }
}

# Save the database for the final stage
puts "eco: $swapped cells swapped"
report_slack "after ECO"
write_db $results/5_route.odb

# Flat timing session

proc say {message} {
  puts "flat_sta: $message"
  flush stdout
}

proc picoseconds {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# Write one row of tab-separated fields
proc row {channel args} {
  puts $channel [join $args \t]
}

set started [clock seconds]
sta::suppress_msg_id 1212

# Read the corner's cells, the netlists and the parasitics
foreach library $own_libs {
  read_liberty $library
}
say "$own_corner: [llength $own_libs] Liberty files read"
foreach netlist $own_netlists {
  read_verilog $netlist
}
link_design $own_top
say "$own_top linked from [llength $own_netlists] netlists"

foreach entry $own_parasitics {
  lassign $entry instance spef
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
  sta::set_path_divider /
  say "parasitics of [expr {$instance eq {} ? $own_top : $instance}] read from $spef"
}

# Port budgets from the level's own registers (level_reference.tcl)
source [file dirname [info script]]/level_reference.tcl
set own_blocks {}
foreach entry $own_parasitics {
  if {[lindex $entry 0] ne ""} {
    lappend own_blocks [lindex $entry 0]
  }
}
set level_sdc [level_reference_sdc $own_sdc $own_out/level.sdc $own_blocks]

# Read the constraints of the mode
# The SDC picks its mode from SIGNOFF_MODE, as in the sign-off run, and the
# tree is built, so every clock is propagated.
set ::env(SIGNOFF_MODE) $own_mode
set ::env(SIGNOFF_CORNER) $own_corner
set ::SIGNOFF_MODE $own_mode
set ::clock_tree_built 1
set own_reference ""
read_sdc $level_sdc
if {$own_reference eq ""} {
  error "flat_sta: the constraints set no port reference"
}
set_propagated_clock [all_clocks]
say "$own_sdc read in mode $own_mode, [llength [all_clocks]] clocks propagated"

# Count drivers without parasitics whose nets have loads
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      set pin [sta::get_port_pin $port]
    }
  }
  if {$pin eq ""} {
    lappend unannotated $name
    continue
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
say "[llength $unannotated] loaded drivers without parasitics"

set summary [open $own_out/summary.tsv w]
row $summary corner $own_corner
row $summary mode $own_mode
row $summary port_reference $own_reference
row $summary unannotated [llength $unannotated]
foreach name [lrange $unannotated 0 19] {
  row $summary unannotated_driver $name
}

# Slack
foreach {side name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  row $summary ${name}_wns_ps [picoseconds $worst]
  row $summary ${name}_tns_ps [picoseconds $total]
  row $summary ${name}_violations $failing
  say "$name: worst slack [picoseconds $worst] ps, total negative [picoseconds $total] ps, $failing failing endpoints"
}
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
}
set report [open $own_out/paths.rpt w]
puts $report $paths
close $report

# Registers and macro clock pins
set time_scale [sta::time_ui_sta 1.0]
set arrivals [open $own_out/arrivals.tsv w]
set clock_pins {}
set kinds {}
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set kinds [get_full_name $pin] register
  dict set pins [get_full_name $pin] $pin
}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set kinds [get_full_name $pin] latch
  dict set pins [get_full_name $pin] $pin
}
set memories {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_memory]} {
    lappend memories [get_name $cell]
  }
}
foreach memory [lsort -unique $memories] {
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $memory" *] {
    foreach pin [get_pins -quiet -of_objects $instance -filter "is_clock == 1"] {
      dict set kinds [get_full_name $pin] macro
      dict set pins [get_full_name $pin] $pin
    }
  }
}

# Registers on port paths
# Ports held by case analysis start no path. The search follows enabled arcs
# only, so it stops at the registers on either side.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
    lappend inputs $port
  }
}
set port_instances {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
  dict set port_instances [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  if {![$pin is_top_level_port]} {
    dict set port_instances [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set unclocked 0
dict for {name kind} $kinds {
  set pin [dict get $pins $name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    incr unclocked
    row $arrivals $kind $name none none 0
    continue
  }
  set instance [get_full_name [get_cells -of_objects $pin]]
  set on_port [dict exists $port_instances $instance]
  row $arrivals $kind $name [picoseconds [expr {$late * $time_scale}]] [picoseconds [expr {$early * $time_scale}]] $on_port
}
close $arrivals
set counts {}
foreach kind {register latch macro} {
  lappend counts [llength [lsearch -all [dict values $kinds] $kind]]
}
say "clock pins: [lindex $counts 0] registers, [lindex $counts 1] latches, [lindex $counts 2] macros, $unclocked without a clock arrival"
row $summary registers [lindex $counts 0]
row $summary latches [lindex $counts 1]
row $summary macros [lindex $counts 2]
row $summary unclocked $unclocked
row $summary seconds [expr {[clock seconds] - $started}]
row $summary complete 1
close $summary
say "done in [expr {[clock seconds] - $started}] s"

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

# Port budgets from the level's own registers
# The specification counts port delays from the mean clock arrival at the
# level's registers (Clocking, Port budgets), and sign-off, which reads the
# engines as macros, takes its reference register from the top's registers
# alone. Read flat, the engines' registers are registers too, and the
# constraints' at_mean_arrival then chose a register inside an engine on
# top_route_14, 17.0 ps later at SS than sign-off's, so that every input
# port path read that much less setup. The constraints are therefore read
# from a copy in which the reference is chosen as at_mean_arrival chooses
# it, from the registers outside the blocks.
set own_blocks {}
foreach entry $own_parasitics {
  if {[lindex $entry 0] ne ""} {
    lappend own_blocks [lindex $entry 0]
  }
}
proc level_mean_arrival {clock} {
  global own_blocks
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "flat_sta: no register arrival of clock $clock"
  }
  set level {}
  dict for {pin corners} $pins {
    set pin_name [get_full_name $pin]
    set inside 0
    foreach block $own_blocks {
      if {[string first "$block/" $pin_name] == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      dict set level $pin $corners
    }
  }
  if {![dict size $level]} {
    error "flat_sta: no register of clock $clock outside the blocks"
  }
  set times {}
  dict for {pin corners} $level {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set level_means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $level {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $level_means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "flat_sta: clock $clock reaches every level register inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  dict for {corner mean} $level_means {
    say [format "port reference %s: level mean %.1f ps over %d registers, all registers' mean %.1f ps, reference %.1f ps from the level mean" \
      $label [expr {$mean * 1e12}] [dict size $level] [expr {[dict get $means $corner] * 1e12}] [expr {$off * 1e12}]]
  }
  set ::own_reference $label
  return [list -clock $name -reference_pin $pin]
}
set channel [open $own_sdc]
set text [read $channel]
close $channel
set uses [regexp -all {\[at_mean_arrival } $text]
if {$uses != 1} {
  error "flat_sta: $own_sdc calls at_mean_arrival $uses times, not once"
}
regsub {\[at_mean_arrival } $text {[level_mean_arrival } text
set level_sdc $own_out/level.sdc
set channel [open $level_sdc w]
puts $channel "# $own_sdc with the port reference taken from the level's own registers, written by flat_sta.tcl"
puts -nonewline $channel $text
close $channel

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

# Engine boundary timing session

proc say {message} {
  puts "boundary_sta: $message"
  flush stdout
}

proc row {channel args} {
  puts $channel [join $args \t]
}

set started [clock seconds]
sta::suppress_msg_id 1212

# Read the corner's cells, the engine view if any, the netlists and the parasitics
foreach library $own_libs {
  read_liberty $library
}
foreach netlist $own_netlists {
  read_verilog $netlist
}
link_design pfe_top
say "$own_kind $own_corner: pfe_top linked from [llength $own_netlists] netlists and [llength $own_libs] Liberty files"

foreach entry $own_parasitics {
  lassign $entry instance spef
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
say "[llength $own_parasitics] parasitics files read"

# Read the functional constraints on the built tree, with the port reference
# taken from the top's own registers in both sessions
# Read flat, the constraints' at_mean_arrival would also count the engines'
# registers, and on top_route_16 it then chose one inside engine 7, 22.3 ps
# later at FF than the top register that the session on the views chose: every
# path to or from a top port moved by that much between the two sessions.
source [file join [file dirname [file dirname [file dirname [info script]]]] scripts level_reference.tcl]
set own_blocks {}
foreach entry $own_parasitics {
  if {[lindex $entry 0] ne ""} {
    lappend own_blocks [lindex $entry 0]
  }
}
set ::env(SIGNOFF_MODE) func
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set own_reference ""
read_sdc [level_reference_sdc $own_sdc $own_out/level.sdc $own_blocks]
if {$own_reference eq ""} {
  error "boundary_sta: the constraints set no port reference"
}
say "port reference $own_reference"
set_propagated_clock [all_clocks]

# Count loaded drivers without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr unannotated
    continue
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
say "$unannotated loaded drivers without parasitics"

set out [open $own_out/boundary.tsv w]
row $out unannotated $unannotated
foreach side {max min} {
  row $out worst_$side [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

# Worst path across each engine boundary, by port group
# The engine view ends a path at its input pin, where its setup and hold
# arcs stand, so those paths are found with -to. Flat, they go on through
# the hierarchical pin to a register inside.
set engines {}
foreach cell [get_cells u_engine_*] {
  lappend engines [get_full_name $cell]
}
foreach engine [lsort $engines] {
  foreach {group pattern} {stream st_* candidate cd_* reset rst_n scan scan_*} {
    foreach {direction filter} {in input out output} {
      set pins [get_pins -quiet $engine/$pattern -filter "direction == $filter"]
      if {![llength $pins]} {
        continue
      }
      foreach side {max min} {
        if {$direction eq "in" && $own_kind eq "block"} {
          set ends [find_timing_paths -to $pins -path_delay $side -group_path_count 1]
        } else {
          set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
        }
        if {![llength $ends]} {
          row $out path $engine $group $direction $side none none none
          continue
        }
        set end [lindex $ends 0]
        row $out path $engine $group $direction $side [format %.1f [get_property $end slack]] \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
      }
    }
  }
  say "$engine: boundary paths found"
}
row $out seconds [expr {[clock seconds] - $started}]
row $out complete 1
close $out
say "done in [expr {[clock seconds] - $started}] s"

# Derate figures for a timing view

# write_timing_model leaves every set_timing_derate out of the view, so a
# check arc at an input holds the underated delays of the clock tree and the
# data path behind it, and the level that reads the view derates neither.
# This writes, for each input port, how much the derates take from its worst
# setup and hold slack; fold_views.py adds that to the view's arcs. Call it
# after every other report of the session, since it changes the constraints.
proc derate_fold_slacks {ports} {
  set slacks {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach side {max min} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
      if {[llength $ends]} {
        dict set slacks $name $side [get_property [lindex $ends 0] slack]
      }
    }
  }
  return $slacks
}

# OpenSTA has no command that removes derates: set every kind to 1.0, on
# each cell and net too, since a derate on an object outranks the global one
proc derate_fold_clear {} {
  set cells [get_cells *]
  set nets [get_nets *]
  foreach early_late {-early -late} {
    foreach kind {-cell_delay -cell_check -net_delay} {
      set_timing_derate $early_late $kind 1.0
    }
    set_timing_derate $early_late -cell_delay 1.0 $cells
    set_timing_derate $early_late -cell_check 1.0 $cells
    set_timing_derate $early_late -net_delay 1.0 $nets
  }
}

# The view's check arcs stand between an input and the clock pin, so each
# input is launched by the ideal clock edge at the port for this, whatever
# its budget: a budget taken from a register's clock pin would derate the
# tree on the launch side as well.
proc derate_fold {out clock} {
  set ports [all_inputs -no_clocks]
  set_input_delay 0 -clock [get_clocks $clock] $ports
  set derated [derate_fold_slacks $ports]
  derate_fold_clear
  set underated [derate_fold_slacks $ports]
  set table [open $out w]
  puts $table "port\tsetup_ps\thold_ps"
  set folded 0
  foreach port $ports {
    set name [get_full_name $port]
    set row [list $name]
    foreach side {max min} {
      if {[dict exists $derated $name $side] && [dict exists $underated $name $side]} {
        set delta [expr {[dict get $underated $name $side] - [dict get $derated $name $side]}]
        lappend row [format %.3f $delta]
      } else {
        lappend row none
      }
    }
    puts $table [join $row \t]
    incr folded
  }
  close $table
  puts "handoff: derate figures of $folded inputs written to $out"
}

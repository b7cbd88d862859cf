# Engine clock net report

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "typical"}]
set tag [dict get {slow SS typical TT fast FF} $corner]

# Read one corner
define_corners $corner
foreach vt {L R SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*]] {
    read_liberty -corner $corner $lib
  }
}
read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(CLOCK_ODB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/pfe_engine.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Take parasitics from the SPEF, or from the global route
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -global_routing
}

# Measure slew at every clock sink
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set rows {}
set over 0
set sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set worst 0.0
  set worst_pin ""
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
      continue
    }
    incr loads
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[[[$iterm getInst] getMaster] isBlock] == 0 && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
      if {$slew > 60.0} {
        incr over
      }
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }

  # Sum the wire or guide length on each layer
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set length [expr {max([$box dx], [$box dy]) / double($units)}]
    if {![dict exists $lengths $layer]} {
      dict set lengths $layer 0.0
    }
    dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
  }
  set summary {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend summary [format "%s %.0f" $layer [dict get $lengths $layer]]
  }
  lappend rows [list $worst [$net getName] $loads $driver $worst_pin [join $summary ", "]]
}

# Print the worst nets
puts "clock_nets: $corner, $sinks register and gate clock pins, $over over 60 ps"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 24] {
  lassign $row slew name loads driver pin layers
  puts [format "clock_nets: %6.1f ps  %-50s loads %3d  driver %s  guides %s" $slew $name $loads $driver $layers]
}

# Static drop in a workload window

# Read the engine
foreach liberty $::env(IR_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(IR_ODB)
read_spef $::env(IR_SPEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the window's activity
# The clock is virtual, so every pin keeps the toggles of the window. A clock
# on the port would be traced through the macros' read arcs, and their outputs
# would then count as clock nets.
create_clock -name clk -period $::env(IR_PERIOD_PS)
puts "ir_window: reading $::env(IR_VCD) under $::env(IR_SCOPE)"
read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
report_activity_annotation

# Count the register and macro outputs that the window annotates
set outputs [all_registers -output_pins]
foreach macro [get_cells -filter "ref_name =~ fakeram_*" *] {
  lappend outputs {*}[get_pins -of_objects $macro -filter "direction == output"]
}
set annotated 0
foreach pin $outputs {
  if {[lindex [get_property $pin activity] 2] eq "vcd"} {
    incr annotated
  }
}
puts "IR_WINDOW outputs [llength $outputs] annotated $annotated"

# Add the fixed SRAM figures to every macro
# Each macro keeps its Liberty power from the window and takes the figure on
# top, as the power-virus window does, whatever its duty in the window.
set scene [sta::cmd_scene]
set macro_mw [dict create {*}$::env(IR_MACRO_MW)]
set added 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw $master]} {
    continue
  }
  set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  set extra [expr {[dict get $macro_mw $master] * 1e-3}]
  psm::set_inst_power $inst $scene [expr {$watts + $extra}]
  set added [expr {$added + $extra}]
}

# Sum the window's power
set liberty_watts 0.0
foreach inst [sta::network_leaf_instances] {
  set liberty_watts [expr {$liberty_watts + [lindex [sta::instance_power $inst $scene] 3]}]
}
report_power
puts "IR_WINDOW power_w [expr {$liberty_watts + $added}] macro_added_w $added"

# Set sheet and cut resistances from the platform's RC table
# The kit's technology LEF carries no resistance, so the table's value per
# micron at minimum width is turned into ohms a square, and a cut's into ohms.
set table [open $::env(IR_RC_TABLE)]
foreach line [split [read $table] \n] {
  if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name resistance]} {
    set layer [$tech findLayer $name]
    set width [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
    $layer setResistance [expr {$resistance * 1000.0 * $width}]
    puts "ir_window: $name [format %.3f [$layer getResistance]] ohm a square"
  } elseif {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name resistance]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$resistance * 1000.0}]
    puts "ir_window: $name [format %.3f [$layer getResistance]] ohm a cut"
  }
}
close $table

# Solve each rail from the engine's M6 power pins
# Note that the solve depends on the session above. The same instance powers
# read 30% of the supply in a session without the parasitics and the clock,
# against under 1% here.
set rails {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_SUPPLY)
    lappend rails [$net getName]
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
    lappend rails [$net getName]
  }
}
foreach rail $rails {
  puts "ir_window: solving $rail"
  analyze_power_grid -net $rail -voltage_file $rail.voltage.csv
}
puts "IR_WINDOW done"

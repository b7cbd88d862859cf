# Top grid-only static drop

# Load the floorplan with only the engine's Liberty (ps, fF, kohm)
# Leaving out the cell libraries keeps the timer from adding power of its own for
# the synthesized cells, which are not placed yet, so only the estimates below draw current.
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_GRID_ODB)
set out $::env(IR_GRID_OUT)
file mkdir $out
set block [ord::get_db_block]

# Use the kit's resistances, with sign-off's value on M8 and M9, which the platform leaves at zero
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

# Load estimates at the virus load
set supply 0.7
set engine_mw [expr {16 * 1.4 + 2.4 + 40.0}]
set top_mw 21.0
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Spread the top's own logic over the tap cells in its rows
# The taps stand in for the top's cells, which are not placed at this stage.
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} { lappend taps $inst }
}
foreach inst $taps {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$top_mw * 1e-3 / [llength $taps]}]
}

# Solve both rails and keep each one's worst drop
proc solve {model} {
  global out supply summary
  foreach net {VDD VSS} {
    puts "Solving $net with the $model engine model"
    analyze_power_grid -net $net -voltage_file $out/$model.$net.csv
    set worst 0.0
    set where {}
    set file [open $out/$model.$net.csv]
    gets $file
    while {[gets $file line] >= 0} {
      lassign [split $line ,] inst term layer x y volts
      set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
      if {$drop > $worst} { set worst $drop; set where "$inst at ($x, $y)" }
    }
    close $file
    set line [format "%-11s %s worst drop %.2f mV, %.3f %% of %.1f V, at %s" \
      $model $net [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $supply $where]
    puts $line
    lappend summary $line
  }
}

# Engines as their abstract: sign-off's view, in which each pin takes the whole current
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pfe_engine"} { lappend engines $inst }
}
if {[llength $engines] != 8} { error "found [llength $engines] engines" }
foreach inst $engines {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$engine_mw * 1e-3}]
}
set summary [list [format "Load: 8 engines at %.1f mW, top logic %.1f mW over %d taps, %.1f mW in all" \
  $engine_mw $top_mw [llength $taps] [expr {8 * $engine_mw + $top_mw}]]]
solve lumped

# Engines as distributed loads: the same M6 pin shapes cut into pieces of one 10.8 um
# period, each a pin of its own, so that the current enters along the straps as the
# engine's grid draws it instead of at one point per shape.
set piece [ord::microns_to_dbu 10.8]
set engine_master [[lindex $engines 0] getMaster]
set lef [list "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" "MACRO pfe_engine_load" "  CLASS BLOCK ;" \
  "  ORIGIN 0 0 ;" "  SIZE [ord::dbu_to_microns [$engine_master getWidth]] BY [ord::dbu_to_microns [$engine_master getHeight]] ;"]
set pins {}
foreach mterm [$engine_master getMTerms] {
  set type [$mterm getSigType]
  if {$type ne "POWER" && $type ne "GROUND"} { continue }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set x0 [$box xMin]
      set x1 [$box xMax]
      set count [expr {max(1, ($x1 - $x0) / $piece)}]
      for {set index 0} {$index < $count} {incr index} {
        set left [expr {$x0 + $index * $piece}]
        set right [expr {$index == $count - 1 ? $x1 : $left + $piece}]
        set name "[$mterm getName]_[llength $pins]"
        lappend lef "  PIN $name" "    DIRECTION INOUT ;" "    USE $type ;" "    PORT" \
          "      LAYER [[$box getTechLayer] getName] ;" \
          "        RECT [ord::dbu_to_microns $left] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns $right] [ord::dbu_to_microns [$box yMax]] ;" \
          "    END" "  END $name"
        lappend pins [list $name [$mterm getName]]
      }
    }
  }
}
lappend lef "END pfe_engine_load" "END LIBRARY"
set file [open $out/pfe_engine_load.lef w]
puts $file [join $lef \n]
close $file
read_lef -library $out/pfe_engine_load.lef
set load [[ord::get_db] findMaster pfe_engine_load]
foreach inst $engines {
  set name [$inst getName]
  set copy [odb::dbInst_create $block $load ${name}_load]
  $copy setOrient [$inst getOrient]
  $copy setOrigin {*}[$inst getOrigin]
  $copy setPlacementStatus FIRM
  foreach pin $pins {
    lassign $pin term net
    [$copy findITerm $term] connect [$block findNet $net]
  }
  odb::dbInst_destroy $inst
  set_pdnsim_inst_power -inst ${name}_load -power [expr {$engine_mw * 1e-3}]
}
puts "Split each engine's supply pins into [llength $pins] pieces"
psm::clear_solvers
solve distributed

# Write the figures
set file [open $out/summary.txt w]
puts $file [join $summary \n]
close $file

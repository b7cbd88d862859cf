# Engine stage figures

source /opt/signoff/sdc.tcl

# Find the registers on port paths
# The search runs from each port through the logic in front of or behind it
# and stops at the first registers. The clock, scan enable and supplies are
# left out.
proc engine_port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk scan_en} || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [$bterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $queue]} {incr depth} {
      set next {}
      foreach net $queue {
        foreach iterm [$net getITerms] {
          if {$forward != ([$iterm getIoType] eq "INPUT")} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[string match SDF* [$master getName]]} {
            dict set found [$inst getName] 1
            continue
          }
          if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
          }
          foreach other [$inst getITerms] {
            set direction [expr {$forward ? "OUTPUT" : "INPUT"}]
            if {[$other getNet] ne "NULL" && [$other getIoType] eq $direction} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set queue $next
    }
  }
  return [dict keys $found]
}

# Print timing, clock and area figures of a stage
proc engine_report {stage} {
  set figures {}
  foreach corner $::env(CORNERS) {
    lappend figures "setup_${corner} [format %.1f [sta::worst_slack -max -corner $corner]]"
    lappend figures "tns_${corner} [format %.1f [sta::total_negative_slack -max -corner $corner]]"
    lappend figures "hold_${corner} [format %.1f [sta::worst_slack -min -corner $corner]]"
  }
  puts "engine_report: $stage timing (ps) [join $figures {, }]"
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 6 -endpoint_path_count 1 -format end
    report_checks -path_delay min -corner $corner -group_path_count 6 -endpoint_path_count 1 -format end
  }

  # Clock arrival at the registers and the port registers
  lassign [::clock_arrival::measure clk] name pins means
  if {[dict size $means]} {
    set port_cells [engine_port_registers]
    set port_set [dict create]
    foreach cell $port_cells {
      dict set port_set [string map {\\ {}} $cell] 1
    }
    foreach corner [dict keys $means] {
      set mean [dict get $means $corner]
      set low 1e9
      set high -1e9
      set worst 0
      set worst_name ""
      dict for {pin times} $pins {
        if {![dict exists $times $corner]} {
          continue
        }
        set time [dict get $times $corner]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
        set cell [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
        if {[dict exists $port_set $cell] && abs($time - $mean) > abs($worst)} {
          set worst [expr {$time - $mean}]
          set worst_name $cell
        }
      }
      set scale [expr {1e12}]
      puts [format "engine_report: %s clock %s mean %.1f ps, spread %.1f ps (%.1f to %.1f), port registers %d, worst %+.1f ps at %s" \
        $stage $corner [expr {$mean * $scale}] [expr {($high - $low) * $scale}] [expr {$low * $scale}] [expr {$high * $scale}] \
        [llength $port_cells] [expr {$worst * $scale}] $worst_name]
    }
  }

  # Cell area and utilization
  set block [ord::get_db_block]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cell_area 0.0
  set used_area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    if {[$master isBlock]} {
      set used_area [expr {$used_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set used_area [expr {$used_area + $area}]
    } elseif {![$master isFiller] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
      set cell_area [expr {$cell_area + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $square}]
  puts [format "engine_report: %s %d cells, cell area %.0f um2, utilization %.1f%%" \
    $stage $count $cell_area [expr {100 * ($cell_area + $used_area) / $core_area}]]
}

# Top stage figures

source /opt/signoff/sdc.tcl

# Read the engine's clock tree path from its Liberty view
# The view gives the earliest and the latest register arrival behind the
# clock pin as min_clock_tree_path and max_clock_tree_path, in ps.
proc engine_tree_path {lib_file} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    set start [string first {pin(clk)} $text]
  }
  if {$start < 0} {
    error "no clk pin in $lib_file"
  }
  set found [dict create]
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path" $text $start]
    if {$at < 0 || ![regexp {cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} [string range $text $at [expr {$at + 400}]] -> value]} {
      error "no rising ${side}_clock_tree_path on clk in $lib_file"
    }
    dict set found $side $value
  }
  return $found
}

# Give the engine's clock tree path at each corner in ps
proc engine_tree_paths {} {
  set paths [dict create]
  dict set paths slow [engine_tree_path $::env(ENGINE_LIB)]
  dict set paths fast [engine_tree_path $::env(ENGINE_FAST_LIB)]
  return $paths
}

# Give the rising clock arrival of a pin at each corner in ps
proc clock_pin_arrival {pin_name} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise 1]
  if {![dict exists $found clk]} {
    return {}
  }
  return [dict map {corner time} [dict get $found clk] {expr {$time * 1e12}}]
}

# Find the registers on port paths
# The search runs from each port through the logic in front of or behind it
# and stops at the first registers. The clock, scan enable and supplies are
# left out.
proc top_port_registers {} {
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
          if {[string match SDF* [$master getName]] || [string match DLL* [$master getName]]} {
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

# Name the floorplan band of a point
proc top_band {y} {
  set block [ord::get_db_block]
  set die_top [[$block getDieArea] yMax]
  set spine_low $::top_spine_low
  set spine_high $::top_spine_high
  if {$y >= $die_top - 10000} {
    return north
  } elseif {$y >= $spine_low && $y <= $spine_high} {
    return spine
  } elseif {$y <= 10000} {
    return south
  }
  return channel
}

# Find the spine between the engine rows
proc top_find_spine {} {
  set block [ord::get_db_block]
  set low 0
  set high [[$block getDieArea] yMax]
  set middle [expr {$high / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $middle} {
      set low [expr {max($low, [$box yMax])}]
    } else {
      set high [expr {min($high, [$box yMin])}]
    }
  }
  set ::top_spine_low $low
  set ::top_spine_high $high
}

# Print timing, clock and area figures of a stage
proc top_report {stage} {
  set figures {}
  foreach corner $::env(CORNERS) {
    lappend figures "setup_${corner} [format %.1f [sta::worst_slack -max -corner $corner]]"
    lappend figures "tns_${corner} [format %.1f [sta::total_negative_slack -max -corner $corner]]"
    lappend figures "hold_${corner} [format %.1f [sta::worst_slack -min -corner $corner]]"
    lappend figures "hold_tns_${corner} [format %.1f [sta::total_negative_slack -min -corner $corner]]"
  }
  puts "top_report: $stage timing (ps) [join $figures {, }]"
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 8 -endpoint_path_count 1 -format end
    report_checks -path_delay min -corner $corner -group_path_count 8 -endpoint_path_count 1 -format end
  }

  # Clock arrival at the top's registers, by band and at the port registers
  top_find_spine
  lassign [::clock_arrival::measure clk] name pins means
  if {[dict size $means]} {
    set port_set [dict create]
    foreach cell [top_port_registers] {
      dict set port_set [string map {\\ {}} $cell] 1
    }
    set block [ord::get_db_block]
    set bands [dict create]
    dict for {pin times} $pins {
      set cell [string map {\\ {}} [get_full_name [$pin instance]]]
      set band [top_band [lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 1]]
      dict lappend bands $band [list $cell $times]
    }
    set paths [engine_tree_paths]
    foreach corner [dict keys $means] {
      set mean [expr {[dict get $means $corner] * 1e12}]
      set low 1e9
      set high -1e9
      set worst 0
      set worst_name ""
      set band_figures {}
      dict for {band members} $bands {
        set sum 0.0
        set count 0
        foreach member $members {
          lassign $member cell times
          if {![dict exists $times $corner]} {
            continue
          }
          set time [expr {[dict get $times $corner] * 1e12}]
          set sum [expr {$sum + $time}]
          incr count
          set low [expr {min($low, $time)}]
          set high [expr {max($high, $time)}]
          if {[dict exists $port_set $cell] && abs($time - $mean) > abs($worst)} {
            set worst [expr {$time - $mean}]
            set worst_name $cell
          }
        }
        if {$count} {
          lappend band_figures [format "%s %d at %.1f" $band $count [expr {$sum / $count}]]
        }
      }
      puts [format "top_report: %s clock %s mean %.1f ps, spread %.1f ps (%.1f to %.1f), port registers %d, worst %+.1f ps at %s" \
        $stage $corner $mean [expr {$high - $low}] $low $high [dict size $port_set] $worst $worst_name]
      puts "top_report: $stage clock $corner bands (ps) [join [lsort $band_figures] {, }]"

      # Engine registers behind their clock pins
      set tree [dict get $paths $corner]
      set middle [expr {([dict get $tree min] + [dict get $tree max]) / 2}]
      set all_low $low
      set all_high $high
      set engine_figures {}
      set pin_times {}
      foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        set arrival [clock_pin_arrival [$inst getName]/clk]
        if {![dict exists $arrival $corner]} {
          lappend engine_figures "[$inst getName] unclocked"
          continue
        }
        set pin_time [dict get $arrival $corner]
        lappend pin_times $pin_time
        set all_low [expr {min($all_low, $pin_time + [dict get $tree min])}]
        set all_high [expr {max($all_high, $pin_time + [dict get $tree max])}]
        lappend engine_figures [format "%s %.1f" [regsub {^u_engine_} [$inst getName] {}] $pin_time]
      }
      puts [format "top_report: %s clock %s engine pins (ps) %s, tree path %.1f to %.1f, middle %+.1f ps from the top's mean" \
        $stage $corner [join $engine_figures {, }] [dict get $tree min] [dict get $tree max] \
        [expr {[llength $pin_times] ? [tcl::mathop::+ {*}$pin_times] / [llength $pin_times] + $middle - $mean : 0}]]
      puts [format "top_report: %s clock %s hierarchy %.1f to %.1f ps, skew %.1f ps" \
        $stage $corner $all_low $all_high [expr {$all_high - $all_low}]]
    }
  }

  # Cell area and utilization
  set block [ord::get_db_block]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cell_area 0.0
  set used_area 0.0
  set count 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      set used_area [expr {$used_area + $area}]
    } elseif {![$master isFiller] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
      set cell_area [expr {$cell_area + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $square}]
  puts [format "top_report: %s %d cells, cell area %.0f um2, utilization %.1f%%" \
    $stage $count $cell_area [expr {100 * ($cell_area + $used_area) / $core_area}]]
}

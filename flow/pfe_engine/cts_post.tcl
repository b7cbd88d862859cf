# Clock tree completion and repair

source $::env(ENGINE_FLOW)/stage_report.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the macros whose clock pins were taken off the tree
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] eq "NULL"} {
    lappend macros $inst
  }
}

# Collect the buffers of a clock net's tree
# With gates set, the search also passes through the clock gates.
proc clock_buffers {net gates} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend found $inst
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } elseif {$gates && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend queue $gated
        }
      }
    }
  }
  return $found
}

# Count the registers and clock gates below a clock net, through buffers
proc sink_counts {net} {
  set registers 0
  set gates 0
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master]} {
        incr registers
      } elseif {[string match ICG* $master]} {
        incr gates
      }
    }
  }
  return [list $registers $gates]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the convergence strip between the bank rows
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set strip_low 0
set strip_high [[$block getDieArea] yMax]
set strip_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $die_middle} {
    set strip_low [expr {max($strip_low, [$box yMax])}]
  } else {
    set strip_high [expr {min($strip_high, [$box yMin])}]
  }
  set strip_east [expr {max($strip_east, [$box xMax])}]
}

# Measure the cell density of the strip in columns
# Columns whose density is in the top quarter of the strip are its densest
# part, where the grid needs the room.
set column_width [expr {round(8.0 * $dbu)}]
set columns [expr {int(ceil(double($strip_east) / $column_width))}]
set column_area [lrepeat $columns 0.0]
set clock_set [dict create]
foreach inst [clock_buffers [$block findNet clk] 1] {
  dict set clock_set [$inst getName] $inst
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [dict exists $clock_set [$inst getName]]} {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  if {$y < $strip_low || $y > $strip_high || $x >= $strip_east} {
    continue
  }
  set column [expr {int($x / $column_width)}]
  lset column_area $column [expr {[lindex $column_area $column] + [$master getWidth] * double([$master getHeight])}]
}
set strip_area [expr {double($column_width) * ($strip_high - $strip_low)}]
set densities [lmap area $column_area {expr {$area / $strip_area}}]
set sorted [lsort -real $densities]
set threshold [lindex $sorted [expr {int(0.75 * $columns)}]]
set dense {}
for {set column 0} {$column < $columns} {incr column} {
  lappend dense [expr {[lindex $densities $column] >= $threshold}]
}
puts [format "cts_post: strip %.1f to %.1f um, densest columns above %.0f%% of their area: %s" \
  [expr {$strip_low / double($dbu)}] [expr {$strip_high / double($dbu)}] [expr {100 * $threshold}] \
  [lmap column [lsearch -all $dense 1] {expr {$column * 8}}]]

# Move clock buffers out of the densest columns
# Each goes to the nearest column outside the densest part, at the same height.
set moved 0
dict for {name inst} $clock_set {
  lassign [centre [$inst getBBox]] x y
  if {$y < $strip_low || $y > $strip_high || $x >= $strip_east} {
    continue
  }
  set column [expr {int($x / $column_width)}]
  if {![lindex $dense $column]} {
    continue
  }
  set best ""
  for {set other 0} {$other < $columns} {incr other} {
    if {[lindex $dense $other]} {
      continue
    }
    if {$best eq "" || abs($other - $column) < abs($best - $column)} {
      set best $other
    }
  }
  if {$best eq ""} {
    continue
  }
  set target [expr {$best < $column ? ($best + 1) * $column_width - [[$inst getMaster] getWidth] - $dbu : $best * $column_width + $dbu}]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $target $old_y
  incr moved
}
puts "cts_post: moved $moved of [dict size $clock_set] clock buffers out of the densest part of the strip"

# Time the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(ENGINE_SDC)
puts "cts_post: constraints read again from $::env(ENGINE_SDC)"

# Give the arrival of a clock pin or buffer output at each corner in ps
proc arrival {pin_name} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]
  if {![dict exists $found clk]} {
    return {}
  }
  return [dict map {corner time} [dict get $found clk] {expr {$time * 1e12}}]
}

# Give the register arrivals by clock gate, with the ungated ones under ""
proc register_groups {} {
  lassign [::clock_arrival::measure clk] name pins means
  set groups [dict create]
  dict for {pin corners} $pins {
    set gate ""
    set current $pin
    for {set depth 0} {$depth < 30} {incr depth} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $current] -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {[string match ICG* [get_property $cell ref_name]]} {
        set gate [get_full_name $cell]
        break
      }
      set current [get_pins -of_objects $cell -filter "direction == input"]
    }
    dict lappend groups $gate [expr {[dict get $corners slow] * 1e12}]
  }
  set means [dict map {corner time} $means {expr {$time * 1e12}}]
  return [list $groups $means]
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# List the outputs of the ungated tree with their arrival
proc clock_taps {block} {
  set taps {}
  foreach inst [clock_buffers [$block findNet clk] 0] {
    set name [$inst getName]
    set times [arrival $name/Y]
    if {[[$inst findITerm Y] getNet] ne "NULL" && [dict size $times]} {
      lappend taps [list $inst [dict get $times slow]]
    }
  }
  return $taps
}

# Move a buffer's input to the tap whose arrival is nearest the target
proc retap {block inst target} {
  set below [clock_buffers [[$inst findITerm Y] getNet] 1]
  set best ""
  foreach tap [clock_taps $block] {
    lassign $tap driver time
    if {$driver eq $inst || $driver in $below} {
      continue
    }
    if {$best eq "" || abs($time - $target) < abs($best_time - $target)} {
      set best $driver
      set best_time $time
    }
  }
  set input [$inst findITerm A]
  $input disconnect
  $input connect [[$best findITerm Y] getNet]
  return [list [$best getName] $best_time]
}

# Balance the ungated registers against the gated ones
# The tree builder delays the ungated registers to match the clock gates'
# insertion delay and overshoots. Their subtree is moved to an earlier point
# of its own delay chain.
lassign [register_groups] groups means
set mean [dict get $means slow]
puts "cts_post: [dict size $groups] register groups, mean $mean ps"
set ungated [dict get $groups ""]
set shift [expr {$mean - [average $ungated]}]
puts "cts_post: [llength $ungated] ungated registers, [format %.0f [expr {-$shift}]] ps from the mean"
set root ""
foreach inst [clock_buffers [$block findNet clk] 0] {
  if {[[$inst findITerm Y] getNet] eq "NULL"} {
    continue
  }
  lassign [sink_counts [[$inst findITerm Y] getNet]] registers gates
  if {$registers == [llength $ungated] && $gates == 0} {
    set time [dict get [arrival [$inst getName]/Y] slow]
    if {$root eq "" || $time < $root_time} {
      set root [$inst getName]
      set root_time $time
    }
  }
}
if {$root ne "" && $shift < -15} {
  set root_inst [$block findInst $root]
  set input_time [dict get [arrival $root/A] slow]
  lassign [retap $block $root_inst [expr {$input_time + $shift}]] tap tap_time
  puts [format "cts_post: ungated registers %.0f ps after the mean, so %s now taps %s at %.0f ps" \
    [expr {-$shift}] $root $tap $tap_time]
}

# Delay the clock gates whose registers are early
# Each delay is a chain of buffers at the gate's output, one per 28 ps.
set master [$db findMaster BUFx8_ASAP7_75t_L]
set delays 0
dict for {gate times} $groups {
  if {$gate eq ""} {
    continue
  }
  set count [expr {int(round(($mean - [average $times]) / 28.0))}]
  if {$count < 1} {
    continue
  }
  set gate_inst [$block findInst [string map {[ \\[ ] \\]} $gate]]
  if {$gate_inst eq "NULL"} {
    puts "cts_post: no clock gate $gate"
    continue
  }
  set output [$gate_inst findITerm GCLK]
  set loads [$output getNet]
  set previous [odb::dbNet_create $block "clknet_delay_$delays"]
  $previous setSigType CLOCK
  $output disconnect
  $output connect $previous
  lassign [$gate_inst getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $master "clkbuf_delay_$delays"]
    [$buffer findITerm A] connect $previous
    if {$step == $count - 1} {
      [$buffer findITerm Y] connect $loads
    } else {
      set previous [odb::dbNet_create $block "clknet_delay_[expr {$delays + 1}]"]
      $previous setSigType CLOCK
      [$buffer findITerm Y] connect $previous
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr delays
  }
  puts [format "cts_post: %s registers %.0f ps early, %d buffers added after the gate" $gate [expr {$mean - [average $times]}] $count]
}
estimate_parasitics -placement

# Hang each macro clock pin on the ungated tree
# Each macro gets its own buffer beside its clock pin, fed from the point of
# the ungated tree that clocks it about 50 ps before the mean register
# arrival. That keeps the macros' 50 ps input hold without delay cells and
# leaves the setup of their inputs within the placed margin. The estimate
# counts 25 ps for the buffer and 0.5 ps for each um of wire, and each um
# away also costs as much as 1 ps off the target, to keep the wires short.
lassign [register_groups] groups means
set target [expr {[dict get $means slow] - 50}]
set taps [clock_taps $block]
set master [$db findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach macro $macros {
  set pin [$macro findITerm clk]
  lassign [centre [$pin getBBox]] pin_x pin_y
  set best ""
  foreach tap $taps {
    lassign $tap driver time
    lassign [centre [$driver getBBox]] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($time + 25 + 0.5 * $distance - $target) + $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $driver
      set best_cost $cost
      set best_distance $distance
      set best_time $time
    }
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [$macro getBBox]
  set x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? $pin_x - [$master getWidth] - $dbu : $pin_x + $dbu}]
  set y [expr {min(max($pin_y - [$master getHeight] / 2, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts_post: %s fed from %s at %.0f ps, %.0f um away" [$macro getName] [$best getName] $best_time $best_distance]
  incr index
}
global_connect

# Legalize and time again
detailed_placement
estimate_parasitics -placement
source $::env(ENGINE_SDC)
engine_report "cts before repair"

# Repair setup and hold at both corners
# Every fakeram input needs 50 ps of hold, which takes several buffers an
# input, so the buffer limit is raised.
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement
engine_report "cts"

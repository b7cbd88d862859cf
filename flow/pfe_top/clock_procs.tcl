# Clock tree building steps

set ::trunk_master BUFx12_ASAP7_75t_L
set ::delay_master BUFx4_ASAP7_75t_L
set ::repeater_pitch 80
set ::leaf_size 20
set ::leaf_span 40
set ::branch_limit 8
if {![info exists ::clock_index]} {
  set ::clock_index 0
}

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Place a new clock buffer with its centre at a point, inside the core
proc clock_buffer {master_name x y name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Drive a new clock net from another through a buffer at a point
proc drive {input master x y prefix} {
  set block [ord::get_db_block]
  while {[$block findInst "${prefix}_$::clock_index"] ne "NULL" || [$block findNet "${prefix}_net_$::clock_index"] ne "NULL"} {
    incr ::clock_index
  }
  set buffer [clock_buffer $master $x $y "${prefix}_$::clock_index"]
  set output [odb::dbNet_create $block "${prefix}_net_$::clock_index"]
  $output setSigType CLOCK
  incr ::clock_index
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

# Run a repeated line along a path of points
# A buffer stands at the start of each leg and one more every repeater pitch,
# so the returned net ends at the last point.
proc line {input points prefix} {
  set net $input
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {hypot($x1 - $x0, $y1 - $y0) / double($dbu)}]
    if {$length < 1.0} {
      continue
    }
    set count [expr {max(1, int(ceil($length / $::repeater_pitch)))}]
    for {set step 0} {$step < $count} {incr step} {
      set x [expr {round($x0 + ($x1 - $x0) * $step / double($count))}]
      set y [expr {round($y0 + ($y1 - $y0) * $step / double($count))}]
      set net [drive $net $::trunk_master $x $y $prefix]
    }
  }
  return $net
}

# Tell whether a point lies over a block
proc over_block {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Drive sinks from a net through buffers clustered by position
# The sinks are cut along the longer side of their spread into at most eight
# clusters, each behind a buffer at its centre, until a cluster has at most
# twenty sinks spread over at most leaf_span um (width plus height). A
# cluster far from the driver at (x, y) is reached by a repeated line, and
# the nearer clusters get as many buffers in front of them, so that every
# cluster sees the same number of stages. In top_route_8 a leaf of 20 spine
# registers spread over 181 um behind one BUFx8 gave 157.6 ps of clock slew
# at TT, and leaves of 12 to 19 registers spread over 100 to 150 um gave 88
# to 112 ps.
proc fan_out {net sinks prefix x y} {
  set points [lmap sink $sinks {list $sink {*}[centre [$sink getBBox]]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set spread [expr {($dx + $dy) / double([microns 1])}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $::leaf_size && $spread <= $::leaf_span)} {
    foreach sink $sinks {
      $sink connect $net
    }
    return
  }
  set wide [expr {$dx >= $dy}]
  set points [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
  set count [expr {min($::branch_limit, max(int(ceil([llength $sinks] / double($::leaf_size))), \
    int(ceil($spread / $::leaf_span))))}]
  set size [expr {int(ceil([llength $sinks] / double($count)))}]
  set clusters {}
  set deepest 0
  for {set first 0} {$first < [llength $points]} {incr first $size} {
    set cluster [lrange $points $first [expr {$first + $size - 1}]]
    set cluster_x [expr {round([average [lmap point $cluster {lindex $point 1}]])}]
    set cluster_y [expr {round([average [lmap point $cluster {lindex $point 2}]])}]
    set distance [expr {(abs($cluster_x - $x) + abs($cluster_y - $y)) / double([microns 1])}]
    set stages [expr {$distance > $::repeater_pitch ? int(ceil($distance / $::repeater_pitch)) : 0}]
    set deepest [expr {max($deepest, $stages)}]
    lappend clusters [list $cluster $cluster_x $cluster_y $stages]
  }
  foreach item $clusters {
    lassign $item cluster cluster_x cluster_y stages
    set feed $net
    if {$stages > 0} {
      set path [list $x $y $cluster_x $y $cluster_x $cluster_y]
      if {[over_block $cluster_x $y]} {
        set path [list $x $y $x $cluster_y $cluster_x $cluster_y]
      }
      set feed [line $net $path $prefix]
    }
    for {set step $stages} {$step < $deepest} {incr step} {
      set feed [drive $feed $::trunk_master $cluster_x $cluster_y $prefix]
    }
    set master [expr {[llength $cluster] <= $::leaf_size ? "BUFx8_ASAP7_75t_L" : $::trunk_master}]
    fan_out [drive $feed $master $cluster_x $cluster_y $prefix] [lmap point $cluster {lindex $point 0}] \
      $prefix $cluster_x $cluster_y
  }
}

# Split sinks into clusters of at most size by position
# The sinks are cut across the longer side of their spread, in proportion to
# the number of clusters each side needs, until each part fits. With span
# above zero (dbu), a part that fits in number but whose spread (width plus
# height) is larger is cut at the widest gap along its longer side, so that
# stray sinks leave it.
proc split_clusters {sinks size {span 0}} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set points [lmap sink $sinks {list $sink {*}[centre [$sink getBBox]]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {$dx >= $dy}]
  set points [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
  set sinks [lmap point $points {lindex $point 0}]
  if {[llength $sinks] <= $size} {
    if {$span <= 0 || $dx + $dy <= $span} {
      return [list $sinks]
    }
    # Cut at the widest gap
    set axis [expr {$wide ? 1 : 2}]
    set first 1
    set gap -1
    for {set i 1} {$i < [llength $points]} {incr i} {
      set step [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
      if {$step > $gap} {
        set gap $step
        set first $i
      }
    }
  } else {
    set count [expr {int(ceil([llength $sinks] / double($size)))}]
    set first [expr {int(round([llength $sinks] * ($count / 2) / double($count)))}]
  }
  return [concat [split_clusters [lrange $sinks 0 [expr {$first - 1}]] $size $span] \
    [split_clusters [lrange $sinks $first end] $size $span]]
}

# Move loads onto a chain of delay buffers fed from their net
# The last stage is a strong buffer where it drives a group of registers, to
# keep the clock slew at their pins low.
proc delay_chain {loads count x y} {
  set input [[lindex $loads 0] getNet]
  foreach load $loads {
    $load disconnect
  }
  set net $input
  for {set step 0} {$step < $count} {incr step} {
    set master $::delay_master
    if {$step == $count - 1 && [llength $loads] > 4} {
      set master $::trunk_master
    }
    set net [drive $net $master $x $y clkdelay]
  }
  foreach load $loads {
    $load connect $net
  }
}

# Take the last delay buffer out in front of loads, if they have one
proc shorten_chain {loads} {
  set net [[lindex $loads 0] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkdelay_* [[$driver getInst] getName]]} {
    return 0
  }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return 1
}

# Give the floorplan's clock geometry in database units
# The engine columns, the channels beside them, the spine and the strips are
# read from the placed engines.
proc clock_geometry {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set spine_low [$die yMin]
  set spine_high [$die yMax]
  set north_top [$die yMin]
  set south_bottom [$die yMax]
  set lefts {}
  set rights {}
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $middle} {
      set spine_low [expr {max($spine_low, [$box yMax])}]
      set south_bottom [expr {min($south_bottom, [$box yMin])}]
    } else {
      set spine_high [expr {min($spine_high, [$box yMin])}]
      set north_top [expr {max($north_top, [$box yMax])}]
    }
    lappend lefts [$box xMin]
    lappend rights [$box xMax]
    lappend pins [lindex [centre [[$inst findITerm clk] getBBox]] 0]
  }
  set lefts [lsort -integer -unique $lefts]
  set rights [lsort -integer -unique $rights]
  set channels [list [expr {([$core xMin] + [lindex $lefts 0]) / 2}]]
  foreach right [lrange $rights 0 end-1] left [lrange $lefts 1 end] {
    lappend channels [expr {($right + $left) / 2}]
  }
  lappend channels [expr {([lindex $rights end] + [$core xMax]) / 2}]
  return [dict create \
    columns [lsort -integer -unique $pins] lefts $lefts rights $rights channels $channels \
    spine [expr {($spine_low + $spine_high) / 2}] spine_low $spine_low spine_high $spine_high \
    north [expr {($north_top + [$die yMax]) / 2}] north_top $north_top \
    south [expr {([$die yMin] + $south_bottom) / 2}] south_bottom $south_bottom]
}

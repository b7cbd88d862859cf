# Scan order by clock leaf

# The placement stitch deals the top's flops round-robin over the chains, so
# most shift hops join flops on different clock branches and need hold
# buffers. Once the tree is built, the top's part of each chain is stitched
# again: the leaves are taken along a loop that runs east over the north half
# and back west under it, and each leaf goes whole to the chain with the
# fewest flops so far. Every chain then still starts and ends at the west
# edge, and most hops stay on one leaf.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find each chain's start net and its lockup into the first engine
# The placement stitch puts that latch beside engine 0's scan_in pin.
set starts {}
set lockups {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [$block findNet "scan_chain_${chain}_in"]
  set lockup [$block findInst "scan_lockup_chain${chain}_before_u_engine_0"]
  if {$start eq "NULL" || $lockup eq "NULL"} {
    error "scan_order: chain $chain has no start net or no lockup into engine 0"
  }
  lappend starts $start
  lappend lockups $lockup
}

# Group the top's scan flops by the net on their clock pin
set leaves [dict create]
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  incr flops
}

# Order the leaves along the loop
# The loop turns at the die's middle row and starts at the west edge, where
# the scan ports are.
set die [$block getDieArea]
set split_y [expr {([$die yMin] + [$die yMax]) / 2}]
set column_width [expr {10 * $dbu}]
set north {}
set south {}
dict for {net members} $leaves {
  set xs [lmap inst $members {lindex [inst_centre $inst] 0}]
  set ys [lmap inst $members {lindex [inst_centre $inst] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set column [expr {$x / $column_width}]
  if {$y >= $split_y} {
    lappend north [list $column $y $net]
  } else {
    lappend south [list $column [expr {-$y}] $net]
  }
}
set north [lsort -integer -index 0 -increasing [lsort -integer -index 1 $north]]
set south [lsort -integer -index 0 -decreasing [lsort -integer -index 1 $south]]

# Walk each leaf's flops from the nearest one on
set leaf_order {}
set order {}
set here_x [$die xMin]
set here_y $split_y
foreach item [concat $north $south] {
  set left [dict get $leaves [lindex $item 2]]
  set walk {}
  while {[llength $left]} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [inst_centre [lindex $left $index]] x y
      set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $left $best]
    lassign [inst_centre $inst] here_x here_y
    lappend walk $inst
    set left [lreplace $left $best $best]
  }
  lappend leaf_order $walk
  lappend order {*}$walk
}

# Deal the leaves to the chains
set chain_flops [lrepeat $chains {}]
foreach walk $leaf_order {
  set shortest 0
  for {set chain 1} {$chain < $chains} {incr chain} {
    if {[llength [lindex $chain_flops $chain]] < [llength [lindex $chain_flops $shortest]]} {
      set shortest $chain
    }
  }
  lset chain_flops $shortest [concat [lindex $chain_flops $shortest] $walk]
}

# Take the old shift wiring off
# Buffers that the placement repair put on the old hops lose their loads and
# are removed.
set freed {}
foreach inst $order {
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    lappend freed [[$si getNet] getName]
  }
  $si disconnect
}
foreach lockup $lockups {
  set d [$lockup findITerm D]
  lappend freed [[$d getNet] getName]
  $d disconnect
}
set keep [lmap start $starts {$start getName}]
set removed 0
while {[llength $freed]} {
  set net [$block findNet [lindex $freed 0]]
  set freed [lrange $freed 1 end]
  if {$net eq "NULL" || [$net getName] in $keep || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads == 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      lappend freed [$input getName]
    }
    incr removed
  }
}

# Stitch each chain from its start net to its lockup
set same_leaf 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [lindex $starts $chain]
  set previous_leaf ""
  foreach inst [lindex $chain_flops $chain] {
    [$inst findITerm SI] connect $previous
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq $previous_leaf} {
      incr same_leaf
    }
    set previous_leaf $leaf
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[string map {/ _ [ _ ] _ \\ {} $ _ . _} [$inst getName]]"]
      $qn connect $net
    }
    set previous [$qn getNet]
  }
  [[lindex $lockups $chain] findITerm D] connect $previous
}
puts [format "scan_order: %d flops on %d clock leaves in chains of %s, %d hops within a leaf, %d old scan buffers removed" \
  $flops [dict size $leaves] [join [lmap chain $chain_flops {llength $chain}] {, }] $same_leaf $removed]

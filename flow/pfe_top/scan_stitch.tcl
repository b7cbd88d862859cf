# Top-level scan stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 8

# Follow a net through buffers to the net behind its last buffer
proc net_behind_buffers {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
      return $net
    }
    set out [$inst findITerm Y]
    if {[$out getNet] eq "NULL"} {
      return $net
    }
    set net [$out getNet]
  }
}

# Check that a net comes from a port through buffers only
proc from_port {net port} {
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Add a buffer at a port
proc port_buffer {block master term inside_net} {
  set name "scan_port_buffer_[string map {[ _ ] {}} [$term getName]]"
  set inst [odb::dbInst_create $block $master $name]
  set box [$term getBBox]
  $inst setLocation [$box xMin] [expr {[$box yMin] + [$block getDbUnitsPerMicron]}]
  $inst setPlacementStatus PLACED
  if {[$term getIoType] eq "INPUT"} {
    [$inst findITerm A] connect [$term getNet]
    [$inst findITerm Y] connect $inside_net
  } else {
    [$inst findITerm Y] connect [$term getNet]
    [$inst findITerm A] connect $inside_net
  }
  return $inst
}

# Add a lockup latch and return the net that it drives
proc lockup_latch {block master name clock data x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm CLK] connect $clock
  [$inst findITerm D] connect $data
  set out [odb::dbNet_create $block "${name}_q"]
  [$inst findITerm Q] connect $out
  return $out
}

# Remove a tie cell whose net has no load left
proc drop_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] != 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set tie [[lindex [$net getITerms] 0] getInst]
  if {[regexp {^TIE} [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Centre of a pin or port
proc pin_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the scan enable behind its port buffer
set scan_en_port_net [[$block findBTerm scan_en] getNet]
set scan_en_net [net_behind_buffers $scan_en_port_net]
puts "scan_stitch: scan enable net [$scan_en_net getName]"

# Buffer the scan ports as the flow buffered the others
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach iterm [$scan_en_port_net getITerms] {
  if {[regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
    set buffer_master [[$iterm getInst] getMaster]
  }
}
# The lockup latch stands beside the engine's scan_in pin and drives it, so
# that the engine sees the sharp edge that its timing view was written for,
# and the long wire from the launching side lies on the full cycle in front
# of the latch rather than on the half cycle behind it. With the latch at
# the launching engine (top_route_8), half a cycle carried the latch, about
# 260 um of wire and the engine's own path to its first scan flop: setup
# -139.1 ps at SS into engine 3's scan_in.
set latch_master [$db findMaster DLLx2_ASAP7_75t_R]
if {$latch_master eq "NULL"} {
  error "scan_stitch: no DLLx2_ASAP7_75t_R in the libraries"
}

# A spot just outside a block, on the side of the block's edge nearest the
# pin
proc pin_spot {block block_inst iterm row_height} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [pin_centre $iterm] x y
  set box [$block_inst getBBox]
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
    [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
  switch $side {
    0 { set x [expr {[$box xMin] - 4 * $dbu}] }
    1 { set x [expr {[$box xMax] + 2 * $dbu}] }
    2 { set y [expr {[$box yMin] - 2 * $dbu - $row_height}] }
    3 { set y [expr {[$box yMax] + 2 * $dbu}] }
  }
  return [list $x $y]
}

# Find the engines in chain order
# The chains run east along the north row and back west along the south row,
# so they end at engine 4 next to the scan ports on the west edge.
set engines {}
foreach index {0 1 2 3 7 6 5 4} {
  set engine [$block findInst "u_engine_$index"]
  if {$engine eq "NULL" || ![[$engine getMaster] isBlock]} {
    error "scan_stitch: no engine block u_engine_$index"
  }
  lappend engines $index $engine
}

# Collect the top's scan flops and clock gates
set rising {}
set falling {}
set gates {}
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    lappend rising $inst
  } elseif {[string match SDFL* $name]} {
    lappend falling $inst
  } elseif {[string match ICG* $name]} {
    lappend gates $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
if {[llength $plain]} {
  error "scan_stitch: [llength $plain] flops or latches of the top are not scan flops, for example [lindex $plain 0]"
}
set flops [concat $rising $falling]
if {[llength $flops] < $chains} {
  error "scan_stitch: only [llength $flops] scan flops"
}
puts "scan_stitch: [llength $flops] scan flops of the top ([llength $falling] on the falling edge), [llength $gates] clock gates"

# Tie every scan enable and clock-gate test enable to scan_en
# Pins already behind a buffer tree of scan_en keep their net.
set retied 0
foreach inst [concat $flops $gates] {
  set iterm [$inst findITerm SE]
  if {[$iterm getNet] eq "NULL" || ![from_port [$iterm getNet] scan_en]} {
    $iterm connect $scan_en_net
    incr retied
  }
}
puts "scan_stitch: [expr {[llength $flops] + [llength $gates]} - $retied] enables already on scan_en, $retied tied to it"

# Order the top's flops as one loop
# The loop runs east north of engine 0's pin edge and back west through the
# spine, so it ends under engine 0's scan pins. Its columns are 5 um wide, half
# a channel, so a channel is walked down and up again rather than down and back
# empty.
set split_y [lindex [pin_centre [[dict get $engines 0] findITerm "scan_in\[0\]"]] 1]
set column_width [expr {5 * $dbu}]
set north_columns [dict create]
set south_columns [dict create]
foreach inst $rising {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= $split_y} {
    dict lappend north_columns [expr {$x / $column_width}] [list $y $inst]
  } else {
    dict lappend south_columns [expr {$x / $column_width}] [list $y $inst]
  }
}
set loop {}
set previous_y ""
foreach {columns direction} [list $north_columns -increasing $south_columns -decreasing] {
  foreach column [lsort -integer $direction [dict keys $columns]] {
    set sweep [lsort -integer -index 0 [dict get $columns $column]]
    set low [lindex $sweep 0 0]
    set high [lindex $sweep end 0]
    if {$previous_y eq "" || abs($previous_y - $high) < abs($previous_y - $low)} {
      set sweep [lreverse $sweep]
    }
    foreach item $sweep {
      lappend loop [lindex $item 1]
    }
    set previous_y [lindex $sweep end 0]
  }
}

# Deal the loop round-robin over the chains
# Falling-edge flops go last, where only the lockup latch follows them.
set loop [concat $loop $falling]
set chain_flops [lrepeat $chains {}]
set position 0
foreach inst $loop {
  lset chain_flops [expr {$position % $chains}] end+1 $inst
  incr position
}

# Stitch each chain from scan_in through the engines to scan_out
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lockups 0
set total_length 0
set longest 0
set longest_at ""
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan_stitch: no ports for chain $chain"
  }
  set hops {}

  # Buffer the input port
  if {[$in_term getNet] eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_term connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
  set buffer [port_buffer $block $buffer_master $in_term $previous]
  set from [list [pin_centre [$buffer findITerm Y]] "scan_in\[$chain\]"]

  # Chain the top's flops
  foreach inst [lindex $chain_flops $chain] {
    set si [$inst findITerm SI]
    $si connect $previous
    lappend hops [list {*}$from [pin_centre $si] [$inst getName]]
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $net
    }
    set previous [$qn getNet]
    set from [list [pin_centre $qn] [$inst getName]]
  }

  # Pass through the engines with a lockup latch in front of each
  # The latch, transparent while the clock is low, stands beside the
  # engine's scan_in pin on the engine's own clock net. It passes the bit
  # launched on a rising edge during the low phase that follows and holds it
  # over the next rising edge, so the engine's first scan flop sees it half
  # a cycle after the latch opens, and hold into the engine does not rest on
  # the skew between the launching and the capturing side; hold into the
  # latch, at its closing edge, rests on the wire from the launching side.
  foreach {index engine} $engines {
    set engine_in [$engine findITerm "scan_in\[$chain\]"]
    set clock [[$engine findITerm clk] getNet]
    if {$clock eq "NULL"} {
      error "scan_stitch: [$engine getName] has no clock net"
    }
    set name "scan_lockup_chain${chain}_before_[$engine getName]"
    set tie_net [$engine_in getNet]
    $engine_in disconnect
    drop_tie $tie_net
    set latch_out [lockup_latch $block $latch_master $name $clock $previous \
      {*}[pin_spot $block $engine $engine_in $row_height]]
    set latch [$block findInst $name]
    lappend hops [list {*}$from [pin_centre [$latch findITerm D]] $name]
    $engine_in connect $latch_out
    lappend hops [list [pin_centre [$latch findITerm Q]] $name [pin_centre $engine_in] "[$engine getName]/scan_in\[$chain\]"]
    incr lockups

    set engine_out [$engine findITerm "scan_out\[$chain\]"]
    if {[$engine_out getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$engine getName]_scan_out_$chain"]
      $engine_out connect $net
    }
    set previous [$engine_out getNet]
    set from [list [pin_centre $engine_out] "[$engine getName]/scan_out\[$chain\]"]
  }

  # Drive the output port from the last engine and drop its tie cell
  set port_net [$out_term getNet]
  set driver NULL
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "NULL" && [regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set buffer_input [$buffer findITerm A]
    set old [$buffer_input getNet]
    $buffer_input connect $previous
    drop_tie $old
  } else {
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      $driver disconnect
      if {[regexp {^TIE} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_out_$chain"]
      $out_term connect $port_net
    }
    set buffer [port_buffer $block $buffer_master $out_term $previous]
  }
  lappend hops [list {*}$from [pin_centre [$buffer findITerm A]] "scan_out\[$chain\]"]

  # Measure the stitch
  set length 0
  set chain_longest 0
  foreach hop $hops {
    lassign $hop start source end sink
    set distance [expr {abs([lindex $start 0] - [lindex $end 0]) + abs([lindex $start 1] - [lindex $end 1])}]
    incr length $distance
    if {$distance > $chain_longest} {
      set chain_longest $distance
    }
    if {$distance > $longest} {
      set longest $distance
      set longest_at "$source to $sink"
    }
  }
  incr total_length $length
  puts [format "scan_stitch: chain %d has %d top flops and %d engines, %.0f um of stitch, longest hop %.1f um" \
    $chain [llength [lindex $chain_flops $chain]] [expr {[llength $engines] / 2}] \
    [expr {double($length) / $dbu}] [expr {double($chain_longest) / $dbu}]]
}
puts [format "scan_stitch: %d lockup latches beside the engines' scan_in pins, %.0f um of stitch in all, longest hop %.1f um (%s)" \
  $lockups [expr {double($total_length) / $dbu}] [expr {double($longest) / $dbu}] $longest_at]

# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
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

# Collect the scan flops and clock gates
set rising {}
set falling {}
set gates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    lappend rising $inst
  } elseif {[string match SDFL* $name]} {
    lappend falling $inst
  } elseif {[string match ICG* $name]} {
    lappend gates $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    error "scan_stitch: [$inst getName] is not a scan flop ($name)"
  }
}
set flops [concat $rising $falling]
set total [llength $flops]
if {$total < $chains} {
  error "scan_stitch: only $total scan flops"
}
puts "scan_stitch: $total scan flops ([llength $falling] on the falling edge), [llength $gates] clock gates"

# Tie every scan enable and clock-gate test enable to scan_en
# Pins already behind a buffer tree of scan_en keep their net.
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
set retied 0
foreach inst [concat $flops $gates] {
  set iterm [$inst findITerm SE]
  if {[$iterm getNet] eq "NULL" || ![from_port [$iterm getNet] scan_en]} {
    $iterm connect $scan_en_net
    incr retied
  }
}
puts "scan_stitch: [expr {[llength $flops] + [llength $gates]} - $retied] enables already on scan_en, $retied tied to it"

# Split the flops into chains by location
# Flops are sorted west to east and cut into eight groups of equal length, so
# each chain stays in one slice of the engine and chain k lies west of chain
# k+1, as its ports do. Falling-edge flops go last in their chain, where no
# rising-edge flop follows them.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set by_x {}
foreach inst $flops {
  lassign [centre $inst] x y
  lappend by_x [list $x $y $inst]
}
set by_x [lsort -integer -index 0 $by_x]

# Order each chain as a loop, up the west half and down the east half
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set slice [lrange $by_x $first $last]
  set half [expr {[llength $slice] / 2}]
  set ordered {}
  foreach part [list [lrange $slice 0 [expr {$half - 1}]] [lrange $slice $half end]] direction {up down} {
    set keyed {}
    foreach item $part {
      lassign $item x y inst
      set row [expr {$y / $band}]
      if {$direction eq "down"} {
        set row [expr {-$row}]
      }
      set sweep [expr {($row % 2) ? -$x : $x}]
      lappend keyed [list $row $sweep $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }
  # Move falling-edge flops to the end
  set front {}
  set back {}
  foreach inst $ordered {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend back $inst
    } else {
      lappend front $inst
    }
  }
  lappend chain_flops [concat $front $back]
}

# Stitch each chain from scan_in to scan_out
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan_stitch: no ports for chain $chain"
  }

  # Buffer the input port
  if {[$in_term getNet] eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_term connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
  port_buffer $block $buffer_master $in_term $previous

  # Chain the flops
  foreach inst [lindex $chain_flops $chain] {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $net
    }
    set previous [$qn getNet]
  }

  # Drive the output port from the last flop and drop its tie cell
  set port_net [$out_term getNet]
  set driver NULL
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  set tie NULL
  if {$driver ne "NULL" && [regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set old [$buffer_input getNet]
    $buffer_input connect $previous
  } else {
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      $driver disconnect
    }
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_out_$chain"]
      $out_term connect $port_net
    }
    port_buffer $block $buffer_master $out_term $previous
    set old NULL
  }
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
  }
  if {$tie ne "NULL" && [regexp {^TIE} [[$tie getMaster] getName]]} {
    set tie_net [[$tie findITerm [expr {[$tie findITerm L] ne "NULL" ? "L" : "H"}]] getNet]
    odb::dbInst_destroy $tie
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan_stitch: chain $chain has [llength [lindex $chain_flops $chain]] flops"
}

# Clock trunk, register taps and gated trees

source $::env(TOP_FLOW)/clock_procs.tcl
set block [ord::get_db_block]
set geometry [clock_geometry]
set channels [dict get $geometry channels]
set columns [dict get $geometry columns]
set spine [dict get $geometry spine]

# Take the engine clock pins off the clock net
# The engines are fed from the hub by the post-tree hook, once the register
# tree's delay is known.
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] ne "NULL"} {
    [$inst findITerm clk] disconnect
    incr count
  }
}
puts "cts_pre: $count engine clock pins taken off the clock net"

# Run the trunk from the clock pin down the centre channel to the hub
# The north strip is fed from the top of the trunk and balanced later.
set port_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}
set hub_x [lindex $channels [expr {[llength $channels] / 2}]]
set north [dict get $geometry north]
lassign [centre [[$block findBTerm clk] getBBox]] pin_x pin_y
set trunk_top [drive $port_net $::trunk_master $pin_x $north clktrunk]
set hub [drive [line $trunk_top [list $pin_x $north $hub_x $spine] clktrunk] $::trunk_master $hub_x $spine clkhub]
puts [format "cts_pre: trunk from (%.1f, %.1f) to the hub at (%.1f, %.1f) um" \
  [expr {$pin_x / double([microns 1])}] [expr {$pin_y / double([microns 1])}] \
  [expr {$hub_x / double([microns 1])}] [expr {$spine / double([microns 1])}]]

# Clone each clock gate over its registers
# A gate feeds a strip of registers up to an engine wide, so a single gate sat
# behind a fan-out tree that clocked it about 400 ps before its registers,
# and its enable, which comes from a port, had no time left. Each gate is now
# cloned once for every cluster of at most gate_size registers, and each
# clone stands at its cluster's centre and drives it directly. The clones
# share the gate's enable and test enable, and their clock pins join the
# sinks, so that they sit at the leaves of the tree like registers. With 24
# registers a clone left 1,316 register clock pins over 60 ps of slew at TT
# in top_route_5, and with 12 the tree-stage estimate of that count fell from
# 1,143 to 147. In top_route_7 the 214 pins still over 60 ps sat behind
# clones whose registers spread up to 130 um by 77 um (225 ps at the worst
# pin), because a cut by count leaves stray registers in a cluster, so a
# cluster is also cut while its registers spread over more than gate_span
# (width plus height).
set gate_size 12
set gate_span [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
set clones 0
foreach iterm $sinks {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach load [$gated getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      lappend loads $load
      $load disconnect
    }
  }
  set clusters [split_clusters $loads $gate_size $gate_span]
  set index 0
  foreach cluster $clusters {
    set x [expr {round([average [lmap load $cluster {lindex [centre [$load getBBox]] 0}]])}]
    set y [expr {round([average [lmap load $cluster {lindex [centre [$load getBBox]] 1}]])}]
    if {$index == 0} {
      set copy $gate
      $copy swapMaster $gate_master
      set net $gated
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      lappend sinks [$copy findITerm CLK]
      incr clones
    }
    $copy setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    foreach load $cluster {
      $load connect $net
    }
    incr index
  }
  incr gates
}
puts "cts_pre: $gates clock gates cloned into [expr {$gates + $clones}] gates of at most $gate_size registers"

# Return the index of the nearest value in a list
proc nearest {values value} {
  set best 0
  for {set index 1} {$index < [llength $values]} {incr index} {
    if {abs([lindex $values $index] - $value) < abs([lindex $values $best] - $value)} {
      set best $index
    }
  }
  return $best
}

# Group the sinks by region
# The strips and the spine are cut at the engine columns, and the channels
# between the engines make regions of their own above and below the spine.
set regions [dict create]
foreach iterm $sinks {
  lassign [centre [$iterm getBBox]] x y
  if {$y >= [dict get $geometry north_top]} {
    set key "north [nearest $columns $x]"
  } elseif {$y > [dict get $geometry spine_high]} {
    set key "upper [nearest $channels $x]"
  } elseif {$y >= [dict get $geometry spine_low]} {
    set key "spine [nearest $columns $x]"
  } elseif {$y > [dict get $geometry south_bottom]} {
    set key "lower [nearest $channels $x]"
  } else {
    set key "south [nearest $columns $x]"
  }
  dict lappend regions $key $iterm
}

# Run a line to a tap in each region and fan out to its sinks
# The north strip is fed along the strip from the top of the trunk, the rest
# from the hub. Lines leave the spine through the nearest channel, so that no
# buffer stands over an engine.
dict for {key members} $regions {
  lassign $key band index
  set tap_x [expr {round([average [lmap iterm $members {lindex [centre [$iterm getBBox]] 0}]])}]
  set tap_y [expr {round([average [lmap iterm $members {lindex [centre [$iterm getBBox]] 1}]])}]
  set channel [lindex $channels [nearest $channels $tap_x]]
  set source $hub
  switch $band {
    north {
      set tap_y $north
      set source $trunk_top
      set points [list $pin_x $north $tap_x $north]
    }
    spine {
      set points [list $hub_x $spine $tap_x $spine]
    }
    upper - lower {
      set tap_x $channel
      set points [list $hub_x $spine $channel $spine $channel $tap_y]
    }
    south {
      set tap_y [dict get $geometry south]
      set points [list $hub_x $spine $channel $spine $channel $tap_y $tap_x $tap_y]
    }
  }
  set tap [drive [line $source $points clkline] $::trunk_master $tap_x $tap_y clktap]

  # Fan out to the clock gates and to the free registers from separate roots
  # A cloned gate puts about 100 ps in front of its registers. The free
  # registers hang on a root buffer of their own, so that the post-tree hook
  # delays them once for the region instead of once behind every leaf. The
  # lockup latches stay on the gates' side, which the hook never delays,
  # because a lockup only has to trail the engine chain in front of it.
  set gate_pins {}
  set register_pins {}
  foreach iterm $members {
    if {[regexp {^(ICG|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_pins $iterm
    } else {
      lappend register_pins $iterm
    }
  }
  if {[llength $gate_pins]} {
    fan_out $tap $gate_pins clkfan $tap_x $tap_y
  }
  if {[llength $register_pins]} {
    fan_out [drive $tap $::trunk_master $tap_x $tap_y clkfree] $register_pins clkfan $tap_x $tap_y
  }
  puts [format "cts_pre: %s region %d, %d sinks, tap at (%.1f, %.1f) um" $band $index [llength $members] \
    [expr {$tap_x / double([microns 1])}] [expr {$tap_y / double([microns 1])}]]
}

# Leave the tree builder nothing to build
# Every clock net is built above, so the builder gets only the port net, which
# has one sink and is skipped.
set ::env(CTS_ARGS) "-buf_list {$::env(CTS_BUF_LIST)} -no_insertion_delay -clk_nets {[$port_net getName]}"
puts "cts_pre: [dict size $regions] taps built"

# Port reference from the level's own registers, for sessions that read the
# blocks flat (sourced by scripts/flat_sta.tcl and flow/handoff/boundary_sta.tcl)
#
# The specification counts port delays from the mean clock arrival at the
# level's registers (Clocking, Port budgets), and sign-off, which reads the
# engines as macros, takes its reference register from the top's registers
# alone. Read flat, the engines' registers are registers too, and the
# constraints' at_mean_arrival then chose a register inside an engine on
# top_route_14, 17.0 ps later at SS than sign-off's, so that every input
# port path read that much less setup. The constraints are therefore read
# from a copy in which the reference is chosen as at_mean_arrival chooses
# it, from the registers outside the blocks.
proc level_mean_arrival {clock} {
  set own_blocks $::own_blocks
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "level_reference: no register arrival of clock $clock"
  }
  set level {}
  dict for {pin corners} $pins {
    set pin_name [get_full_name $pin]
    set inside 0
    foreach block $own_blocks {
      if {[string first "$block/" $pin_name] == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      dict set level $pin $corners
    }
  }
  if {![dict size $level]} {
    error "level_reference: no register of clock $clock outside the blocks"
  }
  set times {}
  dict for {pin corners} $level {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set level_means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $level {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $level_means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "level_reference: clock $clock reaches every level register inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  dict for {corner mean} $level_means {
    say [format "port reference %s: level mean %.1f ps over %d registers, all registers' mean %.1f ps, reference %.1f ps from the level mean" \
      $label [expr {$mean * 1e12}] [dict size $level] [expr {[dict get $means $corner] * 1e12}] [expr {$off * 1e12}]]
  }
  set ::own_reference $label
  return [list -clock $name -reference_pin $pin]
}

# Write a copy of the constraints that takes its port reference so, and
# return its path. The blocks are the instances whose registers are left out.
proc level_reference_sdc {sdc out blocks} {
  set ::own_blocks $blocks
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set uses [regexp -all {\[at_mean_arrival } $text]
  if {$uses != 1} {
    error "level_reference: $sdc calls at_mean_arrival $uses times, not once"
  }
  regsub {\[at_mean_arrival } $text {[level_mean_arrival } text
  set channel [open $out w]
  puts $channel "# $sdc with the port reference taken from the level's own registers, written by level_reference.tcl"
  puts -nonewline $channel $text
  close $channel
  return $out
}

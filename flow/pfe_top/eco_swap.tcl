# Last timing repair of the top on the routed database: flavour swaps

# The final fix step routes every net again, and the router moves kept clock
# wires too: in its first run with commit f721787 on top_route_13's clock
# step, north port 0's spine branch came out 14.5 ps earlier at SS than
# before the route, and sign-off read setup -17.6 ps at SS on the branch's
# head-gate enables (+10.5 ps before the route) and hold -5.8 ps at SS on
# a scan input into north port 0 (+19.1 ps). A flavour swap keeps every
# footprint and pin, so this stage mends such misses without a new route:
# cells on missing setup paths become one flavour faster (RVT to LVT, LVT
# to SLVT), and on each missing hold path,
# at any corner, the cell whose paths have the most setup slack (at least
# ECO_SWAP_HOLD_ROOM) becomes one flavour slower. Every choice rests on the
# slacks read at the start of its round.
# ECO_STEP is extract (a session of its own, as extraction drops the
# router's patches, writing ECO_SPEF) or swap (reads ECO_ODB with ECO_SPEF
# and writes ECO_OUT).

set platform $::env(FLOW_HOME)/platforms/asap7
set spef $::env(ECO_SPEF)
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set corners {slow SS typical TT fast FF}
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
  foreach vt {L R SL} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# The top is built from LVT and RVT cells, and SLVT masters join its
# database here: with LVT the fastest flavour, this stage's first run
# left setup at -7.4 ps on paths already all LVT. The final stage then
# merges their layouts (pfe_top.mk).
if {$::env(ECO_STEP) eq "swap" && [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  puts "eco_swap: SLVT masters read"
}

if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  puts "eco_swap: wrote $spef"
  exit
}
if {$::env(ECO_STEP) ne "swap"} {
  error "eco_swap: ECO_STEP is $::env(ECO_STEP), not extract or swap"
}

# The parasitics come before the constraints, as in sign-off, so that the
# port budgets take their reference register from the routed tree; the
# constraints are the flow's, with scan_en free, so that shift paths count
foreach corner [dict keys $corners] {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

proc report_state {label} {
  set figures {}
  foreach corner {slow typical fast} {
    lappend figures [format "%s %.1f / %.1f" $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  puts [format "eco_swap: %s setup / hold (ps) %s; %d pins over the slew limit" $label [join $figures {, }] \
    [sta::max_slew_violation_count]]
}
report_state "routed"

set swap_setup [setting ECO_SWAP_SETUP_MARGIN 3.0]
set swap_hold [setting ECO_SWAP_HOLD_MARGIN 3.0]
set swap_room [setting ECO_SWAP_HOLD_ROOM 40.0]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
proc flavour {cell vt} {
  set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem old]} {
    return ""
  }
  if {$old eq $vt || [[ord::get_db] findMaster $stem$vt] eq "NULL"} {
    return ""
  }
  return $stem$vt
}
# The cells that drive a path's pins, the launching register with flops
# set, clock gates and macros never
proc path_cells {points flops} {
  set cells {}
  foreach pin $points {
    if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
      continue
    }
    set ref [get_property $cell ref_name]
    if {[regexp {^(DLL|DHL|ICG|fakeram|pfe_engine)} $ref] || (!$flops && [regexp {^(SDF|DFF)} $ref])} {
      continue
    }
    lappend cells $cell
  }
  return $cells
}
proc faster {cell} {
  set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
  foreach {from to} {R L L SL} {
    if {[string match *_$from $master]} {
      return [flavour $cell $to]
    }
  }
  return ""
}
# A cell whose paths have less than ECO_SWAP_HOLD_GUARD of hold slack at
# some corner stays as it is: in this stage's second run, with SLVT, the
# setup swaps made one hold path at SS faster, which the hold swaps then
# left at -1.4 ps.
set swap_hold_guard [setting ECO_SWAP_HOLD_GUARD 15.0]
proc swap_setup_round {} {
  global swap_setup swap_hold_guard
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
      -endpoint_path_count 4 -slack_max $swap_setup] {
    lappend cells {*}[path_cells [lmap point [get_property $path_end points] {get_property $point pin}] 0]
  }
  set changed 0
  foreach cell [lsort -unique $cells] {
    set master [faster $cell]
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set hold [get_property $output slack_min]
    if {$master ne "" && ($hold eq "" || $hold >= $swap_hold_guard)} {
      replace_cell $cell $master
      incr changed
    }
  }
  return $changed
}
for {set round 0} {$round < 4} {incr round} {
  set changed [swap_setup_round]
  report_state "swap setup round $round, $changed cells one flavour faster"
  if {!$changed} {
    break
  }
}
for {set round 0} {$round < 4} {incr round} {
  set paths {}
  foreach corner {slow typical fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 200 \
        -endpoint_path_count 4 -slack_max $swap_hold] {
      lappend paths [lmap point [get_property $path_end points] {get_property $point pin}]
    }
  }
  set choices [dict create]
  foreach points $paths {
    set best ""
    set best_slack $swap_room
    foreach cell [path_cells $points 1] {
      set old [[[sta::sta_to_db_inst $cell] getMaster] getName]
      set master [flavour $cell [expr {[string match *_SL $old] ? "L" : "R"}]]
      if {$master eq "" || [dict exists $choices [get_full_name $cell]]} {
        continue
      }
      set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
      set slack [get_property $output slack_max]
      if {$slack ne "" && $slack > $best_slack} {
        set best $cell
        set best_slack $slack
        set best_master $master
      }
    }
    if {$best ne ""} {
      dict set choices [get_full_name $best] [list $best $best_master]
    }
  }
  dict for {name choice} $choices {
    replace_cell {*}$choice
  }
  report_state "swap hold round $round, [dict size $choices] cells one flavour slower"
  if {![dict size $choices]} {
    break
  }
}
for {set round 0} {$round < 2} {incr round} {
  set changed [swap_setup_round]
  report_state "swap setup round [expr {$round + 4}], $changed cells one flavour faster"
  if {!$changed} {
    break
  }
}
# Slew: the driver of each net with a pin over the limit becomes one
# flavour faster, whose output edge is sharper, unless its paths lack hold
# slack; in top_route_15 the fix step's route left one pin at 335.9 ps
# (place7639/A) that the splits before the route had not seen.
set slew_limit [setting ECO_SLEW_LIMIT 320.0]
set slew_cells {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ni {input output}} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  if {$driver ne "NULL"} {
    lappend slew_cells "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
}
set slew_swapped 0
set slew_cells [lsort -unique $slew_cells]
foreach name $slew_cells {
  # A driver that the timer does not find by its name stays as it is
  set output [get_pins -quiet $name]
  if {[llength $output] != 1} {
    puts "eco_swap: slew driver $name not found by the timer, left alone"
    continue
  }
  set cell [get_cells -of_objects $output]
  set master [faster $cell]
  set hold [get_property $output slack_min]
  if {$master ne "" && ($hold eq "" || $hold >= $swap_hold_guard)} {
    replace_cell $cell $master
    incr slew_swapped
  }
}
report_state "slew, [llength $slew_cells] drivers of nets over the limit, $slew_swapped one flavour faster"

set swaps 0
foreach inst [$block getInsts] {
  if {[dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
    incr swaps
  }
}
puts "eco_swap: $swaps flavour swaps"
write_db $::env(ECO_OUT)
puts "eco_swap: wrote $::env(ECO_OUT)"

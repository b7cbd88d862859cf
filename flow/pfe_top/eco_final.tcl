# Final ECO of the top on the routed database

# The last misses of the routed top, read on its extracted wires at SS, TT
# and FF, each mended at its cause; only new, moved or resized cells move,
# and every net but the clock nets that a step left alone is routed again
# in detail along the kept guides:
#  - clock: the engines' clock pins are brought together with delay buffers
#    in front of the early ones, and a top clock gate or leaf buffer whose
#    registers stand early, or whose enable misses setup, is delayed, first
#    by making the LVT delay buffers of the tree in front of it RVT, then by
#    delay buffers, judged at SS with its port registers kept within the
#    port window at FF;
#  - setup: cells on the missing paths are sized;
#  - slew: a buffer halfway along each net with a pin near the limit;
#  - hold: buffers on each path that misses, at all three corners, at the
#    cell input along it with the most setup room left.
# Why each step exists is said where it is done. ECO_STEP is extract (a
# session of its own, as extraction drops the router's patches, writing
# ECO_SPEF), clock (the clock moves, routed) or fix (setup, slew and hold on
# the clock step's extracted wires, so that hold is mended against the moved
# clock pins as they route).
set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(ECO_WORK)
set spef $::env(ECO_SPEF)
set min_layer M2
set max_layer M7
set empty_layer M8
set clock_layers M5-M7
set stage_master BUFx4_ASAP7_75t_L
set hold_master BUFx2_ASAP7_75t_R
set slew_master BUFx8_ASAP7_75t_L

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
# Delay of one BUFx4 stage at SS, as in the tree's balancing, and at FF,
# as read on the tree's delay chains in top_route_12's sign-off (13.3 to
# 15.0 ps); in front of an engine's clock pin a stage took 27 ps at SS in
# top_route_12 (three stages moved engine 3 from 620.7 to 702.0 ps, less
# the 6 ps that every engine pin moved in the route) (ps)
set stage_delay [setting ECO_STAGE_DELAY 24.0]
set stage_delay_fast [setting ECO_STAGE_DELAY_FAST 14.0]
set engine_stage_delay [setting ECO_ENGINE_STAGE_DELAY 27.0]
# Setup margin of the sizing and of the clock moves, hold target (ps)
set setup_margin [setting ECO_SETUP_MARGIN 10.0]
set hold_target [setting ECO_HOLD_MARGIN 12.0]
# Widest register spread across the hierarchy that the clock step aims
# under, and the port registers' distance from the top's mean (ps, SS),
# against the skew check's 100 and 40 ps: the engines' registers, estimated
# from the view, stood up to 15 ps off the flat check's figures on
# top_route_11 (238.6 to 294.6 ps behind the pin, flat 253.4 to 305.3 ps)
set window [setting ECO_CLOCK_WINDOW 80.0]
set port_window [setting ECO_PORT_WINDOW 32.0]
# The port registers' distance from the top's mean at FF that a move may
# reach, against the skew check's 40 ps: in top_route_12 the clock step,
# judged at SS only, put two stages in front of north port 0's head gates,
# which moved their out_data registers to 51.2 ps after the mean at FF
# (sign-off's clocks check fails over 50 ps), since their branch runs on
# long wires, whose delay shrinks less than a cell's from SS to FF
set port_window_fast [setting ECO_PORT_WINDOW_FAST 38.0]
set slew_limit [setting ECO_SLEW_LIMIT 320.0]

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
set dbu [$block getDbUnitsPerMicron]

if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  puts "eco_final: wrote $spef"
  exit
}
set step $::env(ECO_STEP)
if {$step ni {clock fix}} {
  error "eco_final: ECO_STEP is $step, not extract, clock or fix"
}

# The parasitics come before the constraints, as in sign-off, so that the
# port budgets take their reference register from the routed tree.
foreach corner [dict keys $corners] {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set ::env(ENGINE_LIB) [lindex $::env(ECO_SLOW_LIBS) 0]
set ::env(ENGINE_FAST_LIB) [lindex $::env(ECO_FAST_LIBS) 0]
source flow/pfe_top/stage_report.tcl

proc report_state {label} {
  set figures {}
  foreach corner {slow typical fast} {
    lappend figures [format "%s %.1f / %.1f" $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  puts [format "eco_final: %s setup / hold (ps) %s; %d pins over the slew limit" $label [join $figures {, }] \
    [sta::max_slew_violation_count]]
}
report_state "routed"

# Lock every placed cell; the steps unlock what they change
set original [dict create]
set fillers {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] 1
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [[$inst getMaster] getName]
  }
}
set fillers [lsort -unique $fillers]
remove_fillers
set locked_here [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked_here [$inst getName] 1
  }
}

# Route globally as the flow does: M8 empty above the signal layers keeps
# M7's tracks over the engines (see global_route_prepare.tcl)
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set_routing_layers -signal $min_layer-$empty_layer -clock $clock_layers
set_global_routing_layer_adjustment $empty_layer 1.0
global_route -start_incremental -allow_congestion

set changed_insts [dict create]
proc note_changed {inst} {
  dict set ::changed_insts [$inst getName] $inst
}

# Put a chain of delay buffers in front of one clock input pin, beside the
# cell that drives the pin's net or beside the pin
proc delay_pin {iterm count where prefix} {
  global block dbu stage_master
  set inst [$iterm getInst]
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  for {set step 0} {$step < $count} {incr step} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    if {$where eq "driver"} {
      set driver [[sta::sta_to_db_net $net] getFirstOutput]
      lassign [$driver getAvgXY] found x y
    } else {
      lassign [$iterm getAvgXY] found x y
    }
    set name "${prefix}_[incr ::clock_added]"
    set new [insert_buffer -buffer_cell $stage_master -net $net -load_pins [get_pins $pin_name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name "${name}_net"]
    set buffer [sta::sta_to_db_inst $new]
    foreach out [$buffer getITerms] {
      if {[$out isOutputSignal]} {
        [$out getNet] setSigType CLOCK
      }
    }
    note_changed $buffer
  }
}
set clock_added 0

if {$step eq "clock"} {
  # Clock step 1: the engines' clock pins
  # In top_route_11 the west engines' pins stood 55 to 68 ps after the east
  # ones' at SS (675.5 and 688.2 ps against 620.7 and 627.7 ps), because the
  # hub's first west spine net routes 218 um for a 64.6 um span around the
  # router; with each engine's own 57 ps between its earliest and latest
  # register, that spread the registers across the hierarchy over 100 ps.
  # An engine gets as many whole stages in front of its clock pin as fit
  # before the latest pin, so that no engine ends up later than the latest
  # (in top_route_12, three stages for 67.6 ps, counted at 24 ps, put
  # engines 3 and 7 13.8 ps after the latest and spread the hierarchy's
  # registers over 107.2 ps at SS). Everything is measured before the first
  # edit, since the edited nets lose their extracted wires.
  source flow/pfe_top/clock_procs.tcl
  set paths [engine_tree_paths]
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set arrival [clock_pin_arrival [$inst getName]/clk]
      if {![dict exists $arrival slow]} {
        error "eco_final: no clock arrival at [$inst getName]/clk"
      }
      lappend engines [list [$inst getName] [dict get $arrival slow] $inst]
    }
  }
  if {![llength $engines]} {
    error "eco_final: no engine found"
  }
  set latest [tcl::mathfunc::max {*}[lmap engine $engines {lindex $engine 1}]]
  set balance [setting ECO_ENGINE_BALANCE 1]
  # The view's earliest and latest register paths carry the engine
  # constraints' 5% derate (early on the first, late on the second); the
  # registers' times here, as in the skew check, lie midway between early
  # and late, so the derate comes off: 226.7 and 309.3 ps in the view of
  # engine_route_6 give 238.6 and 294.6 ps, against the 51.9 ps of register
  # spread that the engine's own skew check reads at SS.
  set view_derate [setting ECO_VIEW_DERATE 0.05]
  set engine_counts [dict create]
  set engine_times {}
  foreach engine $engines {
    lassign $engine name arrival inst
    set count [expr {$balance ? int(floor(($latest - $arrival) / $engine_stage_delay)) : 0}]
    dict set engine_counts $name $count
    set arrival [expr {$arrival + $count * $engine_stage_delay}]
    lappend engine_times [expr {$arrival + [dict get $paths slow min] / (1 - $view_derate)}] \
      [expr {$arrival + [dict get $paths slow max] / (1 + $view_derate)}]
  }

  # Clock step 2: the top's register groups
  # Each top clock gate or leaf buffer that drives registers is a group. The
  # window ends at the latest register of the hierarchy (an engine's, from
  # its pin and the latest register path of its view, or the top's) and
  # starts ECO_CLOCK_WINDOW before it; the port registers also stay within
  # ECO_PORT_WINDOW of the top's mean. A group whose earliest register
  # starts before the window or whose port registers stand early, or a
  # clock gate whose enable misses setup (top_route_11: -25.6 ps at SS on
  # five north head-gate clones, whose registers stood 35 to 45 ps before
  # the top's mean, since the port budgets count from the late mean and the
  # gate captures on its early arrival), gets delay buffers in front of its
  # clock input, as long as its latest register stays in the window and the
  # paths that its registers launch keep the setup margin. A group whose
  # port registers stand late loses delay buffers of the tree in front of
  # it, as long as its earliest register stays in the window and the paths
  # into its registers keep the margin.
  lassign [::clock_arrival::measure clk] clock_name register_pins means
  set top_mean [expr {[dict get $means slow] * 1e12}]
  set top_mean_fast [expr {[dict get $means fast] * 1e12}]
  # Port registers as the skew checks find them: the registers that the
  # data inputs reach or that reach an output, through enabled arcs. The
  # stage report's own search stops eight cells from the port, and so
  # missed north port 0's out_data registers behind the buffer ECO's hold
  # buffers, which the clocks check read at 51.2 ps from the mean at FF.
  set port_set [dict create]
  set inputs [lmap port [all_inputs -no_clocks] {expr {[get_full_name $port] eq "scan_en" ? [continue] : $port}}]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
      [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]] {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    dict set port_set [[$iterm getInst] getName] 1
  }
  puts "eco_final: [dict size $port_set] port registers"
  set groups [dict create]
  set top_times {}
  dict for {pin corners} $register_pins {
    set iterm [sta::sta_to_db_pin $pin]
    # Lockup latches are no registers of the tree's balance
    if {[string match DLL* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set time [expr {[dict get $corners slow] * 1e12}]
    set time_fast [expr {[dict get $corners fast] * 1e12}]
    lappend top_times $time
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set port [dict exists $port_set [[$iterm getInst] getName]]
    dict lappend groups [[$driver getInst] getName] [list $time $port [$iterm getInst] $time_fast]
  }
  set window_end [tcl::mathfunc::max {*}$engine_times {*}$top_times]
  set window_start [expr {$window_end - $window}]
  puts [format "eco_final: registers at SS: engines %.1f to %.1f ps after the engine step, top %.1f to %.1f ps (mean %.1f ps); window %.1f to %.1f ps; top mean at FF %.1f ps" \
    [tcl::mathfunc::min {*}$engine_times] [tcl::mathfunc::max {*}$engine_times] [tcl::mathfunc::min {*}$top_times] \
    [tcl::mathfunc::max {*}$top_times] $top_mean $window_start $window_end $top_mean_fast]

  # The worst setup slack of the paths that a group's registers launch
  # (side out) or capture (side in), in ps
  proc group_slack {members side} {
    set worst 1e9
    foreach member $members {
      set inst [lindex $member 2]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
          continue
        }
        if {$side eq "out" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
          set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
          if {$slack ne ""} {
            set worst [expr {min($worst, $slack)}]
          }
        }
      }
    }
    return $worst
  }

  # Delay by flavour: the LVT delay buffers of the tree's chain in front of
  # a group, each driving only the next one, become RVT ones, which need no
  # new cell or wire. A BUFx4 at about 0.6 fF and 10 ps of input slew takes
  # 27.7 ps at SS and 16.8 ps at FF in LVT, 35.2 and 19.5 ps in RVT: 7.5 ps
  # more at SS for 2.7 ps more at FF, where a further LVT stage adds 14 ps
  # at FF for its 24 ps at SS. A group that is early at SS but late at FF,
  # such as north port 0's head gates (901.6 ps against the top's mean of
  # 934.9 ps at SS in top_route_11, 24.8 ps after the mean at FF), can so
  # move at SS without leaving the port window at FF.
  set swap_delay [setting ECO_SWAP_DELAY 7.5]
  set swap_delay_fast [setting ECO_SWAP_DELAY_FAST 2.7]
  set swap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  proc delay_chain_in_front {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] ne $::stage_master} {
        break
      }
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
    }
    return $chain
  }
  set swaps [dict create]
  set delays [dict create]
  set cuts [dict create]
  dict for {driver_name members} $groups {
    set driver [$block findInst $driver_name]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set input [$driver findITerm A]
    } else {
      continue
    }
    set times [lmap member $members {lindex $member 0}]
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set need [expr {$window_start - $first}]
    set excess -1e9
    # Room at FF for the port registers, later (up) and earlier (down)
    set up_fast 1e9
    set down_fast 1e9
    foreach member $members {
      lassign $member time port inst time_fast
      if {$port} {
        set need [expr {max($need, $top_mean - $port_window - $time)}]
        set excess [expr {max($excess, $time - $top_mean - $port_window)}]
        set up_fast [expr {min($up_fast, $top_mean_fast + $port_window_fast - $time_fast)}]
        set down_fast [expr {min($down_fast, $time_fast - $top_mean_fast + $port_window_fast)}]
      }
    }
    set reason "early"
    if {[string match ICG* $master]} {
      set enable [get_property [get_pins $driver_name/ENA] slack_max]
      if {$enable ne "" && $enable < $setup_margin} {
        set need [expr {max($need, ($setup_margin - $enable) / 0.95)}]
        set reason [format "enable setup %.1f ps" $enable]
      }
    }
    if {$need > 0.25 * $stage_delay} {
      set room [expr {min($window_end - $last, ([group_slack $members out] - $setup_margin) / 1.05)}]
      set chain [delay_chain_in_front $input]
      set swapped [expr {max(0, min([llength $chain], int(ceil($need / $swap_delay)), int(floor($room / $swap_delay)),
        int(floor($up_fast / $swap_delay_fast))))}]
      set rest [expr {$need - $swapped * $swap_delay}]
      set count 0
      if {$rest > 0.25 * $stage_delay} {
        set count [expr {max(0, min(int(ceil($rest / $stage_delay)), int(floor(($room - $swapped * $swap_delay) / $stage_delay)),
          int(floor(($up_fast - $swapped * $swap_delay_fast) / $stage_delay_fast))))}]
      }
      if {$count < 1 && $swapped < 1} {
        puts [format "eco_final: %s (%d registers %.1f to %.1f ps, %s) needs %.1f ps, has room for %.1f ps at SS, %.1f ps at FF: kept" \
          $driver_name [llength $members] $first $last $reason $need $room $up_fast]
        continue
      }
      if {$swapped > 0} {
        dict set swaps $driver_name [lrange $chain 0 [expr {$swapped - 1}]]
      }
      if {$count > 0} {
        dict set delays $driver_name [list $input $count]
      }
      puts [format "eco_final: %s (%d registers %.1f to %.1f ps, %s) needs %.1f ps, has %.1f ps at FF: %d of %d delay buffers to RVT, %d buffers in front" \
        $driver_name [llength $members] $first $last $reason $need $up_fast $swapped [llength $chain] $count]
    } elseif {$excess > 0.25 * $stage_delay} {
      set room [expr {min($first - $window_start, ([group_slack $members in] - $setup_margin) / 1.05)}]
      set count [expr {min(max(1, int(round($excess / $stage_delay))), int(floor($room / $stage_delay)),
        int(floor($down_fast / $stage_delay_fast)))}]
      if {$count < 1} {
        puts [format "eco_final: %s (%d registers %.1f to %.1f ps, late) %.1f ps over, has room for %.1f ps: kept" \
          $driver_name [llength $members] $first $last $excess $room]
        continue
      }
      dict set cuts $driver_name [list $input $count]
      puts [format "eco_final: %s (%d registers %.1f to %.1f ps, late) %.1f ps over: %d delay buffers to take out" \
        $driver_name [llength $members] $first $last $excess $count]
    }
  }

  # The edits
  foreach engine $engines {
    lassign $engine name arrival inst
    set count [dict get $engine_counts $name]
    if {$count > 0} {
      delay_pin [$inst findITerm clk] $count pin clkfinal
      puts [format "eco_final: %s clock pin %.1f ps at SS, %.1f ps before the latest, %d buffers in front" \
        $name $arrival [expr {$latest - $arrival}] $count]
    } else {
      puts [format "eco_final: %s clock pin %.1f ps at SS, kept" $name $arrival]
    }
  }
  dict for {driver_name entry} $delays {
    lassign $entry input count
    delay_pin $input $count pin clkfinal
  }
  set swapped_total 0
  dict for {driver_name chain} $swaps {
    foreach inst $chain {
      $inst swapMaster $swap_master
      incr swapped_total
    }
  }
  set removed 0
  dict for {driver_name entry} $cuts {
    lassign $entry input count
    set taken 0
    while {$taken < $count && [shorten_chain [list $input]]} {
      incr taken
    }
    note_changed [$input getInst]
    incr removed $taken
    puts [format "eco_final: %s late, %d of %d delay buffers taken out in front" $driver_name $taken $count]
  }
  puts "eco_final: $clock_added clock buffers added in front of [llength [lmap {name count} $engine_counts {expr {$count > 0 ? $name : [continue]}}]] engines and [dict size $delays] register groups, $removed taken out, $swapped_total delay buffers made RVT in front of [dict size $swaps] groups"
  report_state "after the clock step (new nets unextracted)"
}

if {$step eq "fix"} {
  # Setup slack at SS of every cell input, read before any edit, on the
  # extracted wires; the hold step below spends it. In the first run of
  # the hold step that read each pin when a path first reached it, a pin
  # first reached in a later round, on nets that the edits had left without
  # wires, counted as having no room: 30 north port 0 out_data registers,
  # reached there by their port paths (st_data, 54.8 ps of setup) once
  # their skid paths had buffers, kept hold under the target at FF, down
  # to -0.5 ps (top_route_13's clock step, dry run).
  set setup_at [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slack [get_property $pin slack_max]
    dict set setup_at [get_full_name $pin] [expr {$slack eq "" || $slack > 1e6 ? 1e6 : $slack}]
  }
  puts "eco_final: setup slack read at [dict size $setup_at] cell inputs"

  # Setup: size cells on the missing paths
  # The resizer needs the platform's wire resistance; it sizes and swaps only,
  # as rebuffering stops on the top's routed database (RSZ-0074).
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $locked_here [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  source $platform/setRC.tcl
  repair_timing -setup -setup_margin [expr {$setup_margin / 1000.0}] -skip_gate_cloning \
    -skip_buffer_removal -skip_buffering -skip_last_gasp
  set sized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      note_changed $inst
      incr sized
    }
  }
  puts "eco_final: setup repair changed $sized cells"
  report_state "after setup repair (new nets unextracted)"

  # Slew: a buffer halfway along each data net with a pin over the limit
  # In top_route_11 sign-off read 19 pins over 320 ps at SS, and all but one
  # were the only load of their net: a BUFx2, INVx1 or AO22 driving 100 to
  # 165 um, or a BUFx16f wire buffer with 167 um to a lockup latch. The
  # buffer ECO split only nets of two loads or more, and put the buffer at
  # the loads' centre, where the long wire stays in front of it. Here the
  # buffer stands halfway between the driver and the centre of the loads
  # beyond half the farthest load's distance, so that each half carries
  # half the wire. The first run of this step at 80%
  # took the farther half of the loads, and on a net of two loads in
  # different directions (net8382, a BUFx5 in the north strip with one
  # load 152 um south-west and one 180 um south-east) the buffer took the
  # one, the driver kept the other, and sign-off read 538.5 ps at the
  # other after the route (top_route_13, fix step of commit f721787).
  # Clock-gate enables are not split so: in this step's first run on
  # top_route_11's clock step, four enable nets were split halfway in front
  # of the gates within 20 ps of setup, and g_port[2].u_north's head gate
  # went from +5.3 ps to -38.0 ps at SS after the route (the buffer ended
  # 95 ps behind its driver), with the port's out_data paths at -52.0 ps.
  proc split_net {net prefix} {
    global dbu slew_master
    set dnet [sta::sta_to_db_net $net]
    set driver [$dnet getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    lassign [$driver getAvgXY] found x0 y0
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $pin]
    }
    if {![llength $loads]} {
      return 0
    }
    set reach [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 0}]]
    set far {}
    foreach load $loads {
      if {[lindex $load 0] >= $reach / 2.0} {
        lappend far $load
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far])}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far])}]
    set x [expr {($x + $x0) / 2.0 / $dbu}]
    set y [expr {($y + $y0) / 2.0 / $dbu}]
    set buffer_name "${prefix}_[incr ::split_added]"
    set new [insert_buffer -buffer_cell $slew_master -net $net -load_pins [lmap load $far {lindex $load 3}] \
      -location [list $x $y] -buffer_name $buffer_name -net_name "${buffer_name}_net"]
    note_changed [sta::sta_to_db_inst $new]
    note_changed [$driver getInst]
    puts [format "eco_final: %s split, %d of %d loads behind a buffer at %.1f, %.1f um" [get_full_name $net] \
      [llength $far] [llength $loads] $x $y]
    return 1
  }
  set split_added 0

  # The driver's pin counts as well as the loads', and the search starts at
  # 80% of the limit: top_route_12's sign-off read one driver at 328.5 ps
  # (g_port[5].u_spine/u_buffer/_1074_/Y) on a net that this step had not
  # split at 95%, and top_route_14's read two loads of head_beat[746] (an
  # INVx1 driving 81 um) at 322.6 ps on a net that it had not split at 90%,
  # so the route of every net moved that slew by more than 12%.
  set slow_nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.8 * $slew_limit} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    dict set slow_nets [get_full_name $net] $net
  }
  set slew_added 0
  dict for {name net} $slow_nets {
    incr slew_added [split_net $net eco_slew_final]
  }
  puts "eco_final: $slew_added slew buffers"

  # Hold: buffers on each path that misses, at any corner, where its setup
  # allows
  # top_route_11's sign-off missed hold at FF (41 endpoints, north out_data
  # into the spine's skid_data) and at TT (7, ports into the north skid_data),
  # a corner that the buffer ECO did not read. The target (ECO_HOLD_MARGIN,
  # 12 ps) covers the route of every net that follows: in top_route_11 that
  # route turned the buffer ECO's -2.8 ps at FF into -15.3 ps.
  # An engine's input pin gets ECO_ENGINE_HOLD_MARGIN more: on top_route_11
  # the engine's view read hold at FF 11 to 12 ps better than flat timing
  # of the engine's netlist on the spine's paths into the west engines
  # (u_engine_0/st_data[31]: +1.4 ps on the view, -9.7 ps flat). A path
  # from an engine's output gets it too: top_route_14's flat timing read
  # -1.3 ps at SS from u_engine_4's cd_data[39] into the spine, which the
  # engine's view read as met.
  # A BUFx2 costs a path 25 to 35 ps of setup at SS (the first fix step,
  # with 20 ps of setup allowed, left -8.9 ps on north out_data pins). In
  # top_route_12 this step put each buffer at the endpoint and left the 39
  # endpoints under 40 ps of setup alone: north out_data, whose D pin also
  # ends the port paths from st_data, kept -23.0 ps at FF on the paths from
  # skid_data, which had setup to spare before they join the port paths.
  # So each missing path is walked back from its endpoint to the last
  # cell input whose paths keep the setup margin with the buffers in front
  # (ECO_HOLD_BUFFER_SETUP, 35 ps of SS setup each: a BUFx2 on north port
  # 0's port paths took 30.8 to 39.1 ps at SS in top_route_13), and gets as
  # many buffers there as its miss needs at its corner, up to four a round,
  # a BUFx2 beside its load counted at 10 ps at FF, 14 ps at TT and 25 ps
  # at SS: since the room is read on extracted wires only before the first
  # round (see below), it aims to place them all (at 12, 16 and 28 ps,
  # top_route_14's first round left 74 endpoints under the target; a dry
  # run at these figures left 61).
  set engine_margin [setting ECO_ENGINE_HOLD_MARGIN 15.0]
  set buffer_cost [setting ECO_HOLD_BUFFER_SETUP 35.0]
  set buffer_delay {fast 10.0 typical 14.0 slow 25.0}
  set hold_added 0
  set hold_rounds [setting ECO_HOLD_ROUNDS 4]
  # Each pin's setup slack is the one read before the edits, on the
  # extracted wires, less what the buffers placed so far took: buffers at
  # a pin take their cost from its slack, and every other pin along the
  # same path keeps at most the slack left at that pin, since some of its
  # paths run through it. Later rounds read the timing of edited nets
  # without their wires: in top_route_14, where each round read the room
  # again, the first round put a buffer at g_port[2].u_north's
  # out_data[140] behind the 95 ps wire from its OA21, the second round
  # read the pin's setup without that wire and put two more there, and
  # sign-off read -51.9 ps at SS. The pins of the buffers placed here have
  # no room.
  proc pin_room {pin} {
    global setup_at setup_margin buffer_cost
    set pin_name [get_full_name $pin]
    if {![dict exists $setup_at $pin_name]} {
      return 0
    }
    return [expr {max(0, int(floor(([dict get $setup_at $pin_name] - $setup_margin) / $buffer_cost)))}]
  }
  proc is_engine_pin {pin} {
    return [expr {![catch {sta::sta_to_db_pin $pin} iterm] && $iterm ne "NULL" && $iterm ne "" \
      && [[[$iterm getInst] getMaster] isBlock]}]
  }
  for {set round 0} {$round < $hold_rounds} {incr round} {
    set wanted [dict create]
    set seen [dict create]
    set missing 0
    set skipped 0
    # The paths first, as lists of their pins: a pin's slack read below
    # updates the timing, which leaves the path ends found before it stale
    # (OpenSTA stopped on an assertion in the first run of this step)
    set ends {}
    foreach corner {fast typical slow} {
      foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
          -endpoint_path_count 1 -slack_max [expr {$hold_target + $engine_margin}]] {
        lappend ends [list $corner [get_property $path_end endpoint] [get_property $path_end slack] \
          [lmap point [get_property $path_end points] {get_property $point pin}]]
      }
    }
    foreach end $ends {
      lassign $end corner endpoint slack path_pins
      set on_engine [expr {[is_engine_pin $endpoint] || [is_engine_pin [lindex $path_pins 0]]}]
      set target [expr {$on_engine ? $hold_target + $engine_margin : $hold_target}]
      set deficit [expr {$target - $slack}]
      set endpoint_name [get_full_name $endpoint]
      if {$deficit <= 0 || [dict exists $seen $endpoint_name]} {
        continue
      }
      dict set seen $endpoint_name 1
      incr missing
      set need [expr {min(4, int(ceil($deficit / [dict get $buffer_delay $corner])))}]
      set chosen ""
      set count 0
      # The cell inputs of the path from its endpoint back, the startpoint
      # left out; buffers already planned this round at a pin count as
      # placed
      set inputs {}
      foreach pin [lreverse [lrange $path_pins 1 end]] {
        if {[get_property $pin direction] eq "input"
            && ![catch {sta::sta_to_db_pin $pin} iterm] && $iterm ne "NULL" && $iterm ne ""} {
          lappend inputs $pin
        }
      }
      # The pin with the most room takes them, the one nearest the
      # endpoint among equals: in the dry run of this step on top_route_13's
      # clock step, the first pin with enough room was g_port[2].u_north's
      # out_data[140] D pin (77.8 ps of setup, on the port path from
      # st_slot[23]) although the skid branch's OA21 input in front of it
      # had 467 ps.
      set best 0
      foreach pin $inputs {
        set name [get_full_name $pin]
        set planned [expr {[dict exists $wanted $name] ? [lindex [dict get $wanted $name] 1] : 0}]
        set room [expr {$planned + [pin_room $pin]}]
        if {$room > $best} {
          set chosen $pin
          set best $room
        }
      }
      set count [expr {min($need, $best)}]
      if {$count < 1} {
        incr skipped
        continue
      }
      set name [get_full_name $chosen]
      set planned [expr {[dict exists $wanted $name] ? [lindex [dict get $wanted $name] 1] : 0}]
      if {$count > $planned} {
        dict set wanted $name [list $chosen $count]
        dict set setup_at $name [expr {[dict get $setup_at $name] - ($count - $planned) * $buffer_cost}]
      }
      set left [dict get $setup_at $name]
      foreach pin $inputs {
        set pin_name [get_full_name $pin]
        if {[dict exists $setup_at $pin_name] && [dict get $setup_at $pin_name] > $left} {
          dict set setup_at $pin_name $left
        }
      }
    }
    if {!$missing} {
      break
    }
    set round_added 0
    dict for {name entry} $wanted {
      lassign $entry pin count
      for {set step 0} {$step < $count} {incr step} {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set buffer_name "eco_hold_final_$hold_added"
        set new [insert_buffer -buffer_cell $hold_master -net [get_nets -of_objects $pin] -load_pins $pin \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name $buffer_name -net_name "${buffer_name}_net"]
        note_changed [sta::sta_to_db_inst $new]
        incr hold_added
        incr round_added
      }
    }
    report_state "hold round $round, $missing endpoints under target, $round_added buffers at [dict size $wanted] pins, $skipped endpoints without setup room"
    if {!$round_added} {
      break
    }
  }
  puts "eco_final: $hold_added hold buffers"
  report_state "after the edits (new nets unextracted)"

}

# ECO_DRY_RUN stops here, for a look at the step's choices without the route
if {[setting ECO_DRY_RUN 0]} {
  puts "eco_final: dry run, nothing written"
  exit
}

# Legalize: new cells, and cells that were sized, move; the rest stay
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $original [$inst getName]]} {
    lappend new_cells $inst
    note_changed $inst
  }
}
set movable [dict values $changed_insts]
foreach inst [$block getInsts] {
  if {[dict exists $locked_here [$inst getName]] && ![dict exists $changed_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  } elseif {[dict exists $changed_insts [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
if {![llength $movable]} {
  file copy -force $::env(ECO_ODB) $::env(ECO_OUT)
  puts "eco_final: nothing to change, routed database copied"
  exit
}
# Two sites clear of the neighbours, as in the buffer ECO (DRT-1231 on a
# register pin beside a new cell with one)
set_placement_padding -instances [get_cells [lmap inst $movable {$inst getName}]] -left 2 -right 2
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $locked_here [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Route again only the nets of changed cells
set changed_nets [dict create]
foreach inst $movable {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_final: [llength $movable] cells changed, [dict size $changed_nets] nets to route again"
global_route -end_incremental -allow_congestion
set layer [[ord::get_db_tech] findLayer $empty_layer]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] eq $layer || [$guide getViaLayer] eq $layer} {
      odb::dbGuide_destroy $guide
    }
  }
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers

# Route in detail; a pin without an access point (DRT-1231) on a net that
# the ECO did not touch clears that net's wires, and the route runs again.
# The router's messages are read from a copy of its output, since the
# log file may not hold them yet when the error returns.
proc route_in_detail {} {
  global block work
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $work/eco_final_drc.rpt -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set cleared 0
    foreach {line pin} [lsort -unique [regexp -all -inline {Pin (\S+) does not have access point} $text]] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
        puts "eco_final: wires of [[$iterm getNet] getName] removed for $pin"
        incr cleared
      }
    }
    if {$attempt >= 5 || !$cleared} {
      error "eco_final: detailed route failed: $message"
    }
  }
}

# Remove the wires of every net but the clock nets that the ECO did not
# change, and keep the guides: the router then sees every pin free, as in
# the flow's own detailed route. This is the route that the buffer ECO ends
# with; keeping the clock wires keeps the arrivals on which the stage was
# judged (top_route_10: the full route moved the west engines' clock pins
# 33 ps).
proc remove_unchanged_wires {} {
  global block changed_nets
  set destroyed 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && ![dict exists $changed_nets [$net getName]]} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "eco_final: wires of $destroyed nets removed, guides kept; wires of $kept clock nets kept"
}

proc count_violations {} {
  global work
  set channel [open $work/eco_final_drc.rpt]
  set report [read $channel]
  close $channel
  return [regexp -all {violation type} $report]
}

# Both steps route every net but the unchanged clock nets. In the clock
# step's first run on top_route_11 the route of the changed nets alone left
# 32 violations (shorts and end-of-line spacing in the north strip, at the
# north clock gates' outputs and at new clock buffers beside registers),
# and clearing the 24 nets named in them and routing again left the same
# 32; in the fix step's first run the route of the 1,554 changed nets of
# 839 cells still had 4,685 violations after three passes.
remove_unchanged_wires
route_in_detail
set violations [count_violations]
if {$violations > 0} {
  error "eco_final: the detailed route left $violations violations ($work/eco_final_drc.rpt)"
}
filler_placement $fillers
global_connect
write_db $::env(ECO_OUT)
puts "eco_final: wrote $::env(ECO_OUT)"

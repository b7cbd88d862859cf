# Engine power grid

# Connect the supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# M6 bands for the top's buses
# M6 is split into periods of 168 tracks (10.752 um) from the die origin. The
# top third of each period (56 tracks) is left free of every engine shape,
# so the engine's straps sit in the lower two thirds.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6_pitch 0.064
set m6_offset 0.016
set band_period [expr {168 * $m6_pitch}]
set band_low [expr {112 * $m6_pitch + $m6_offset - $m6_pitch / 2}]
set band_high [expr {168 * $m6_pitch + $m6_offset - $m6_pitch / 2}]

# Place two strap pairs in the free part of each period
# pdngen counts strap offsets from the core edge, so the die-based positions
# are shifted by the core origin.
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set strap_width 0.288
set strap_spacing 0.096
set strap_offsets {}
foreach position {1.0 4.6} {
  set offset [expr {fmod($position - $core_y0, $band_period)}]
  if {$offset < 0} {
    set offset [expr {$offset + $band_period}]
  }
  lappend strap_offsets $offset
}

# Standard-cell grid
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
set logic_pitch 5.4
set logic_offset 0.300
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch $logic_pitch -offset $logic_offset

# Strap the row ends beside the context macro
# The clock tree's buffers gather where the rows end at the context macro's
# halos, up to 4.8 um from the nearest logic strap, and with the first grid
# they drew the worst drop of the engine (5.6 mV) through the M1 and M2 rails.
# One pair at each of those row ends takes M5 tracks only where the macro
# already blocks the lower layers. pdngen drops a strap within about 0.1 um
# of a macro halo without a message, so each pair stands 0.15 um clear.
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set row_halo 2.0
set row_ends {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  lappend row_ends [expr {[$box xMin] / double($dbu) - $row_halo - 0.462}]
  lappend row_ends [expr {[$box xMax] / double($dbu) + $row_halo + 0.15}]
}
set added 0
foreach position $row_ends {
  set logic [expr {$core_x0 + $logic_offset + \
    round(($position - $core_x0 - $logic_offset) / $logic_pitch) * $logic_pitch}]
  if {abs($position - $logic) < 0.8 || $position < $core_x0 || $position > $core_x0 + $core_width - 0.4} {
    continue
  }
  add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} \
    -pitch $core_width -offset [expr {$position - $core_x0}] -number_of_straps 1
  incr added
}
puts "pdn: $added M5 strap pairs added at the row ends beside the context macro"

# Strap the bank row ends that lie far from a logic strap
# In engine_route_2 the worst drop of the engine (5.97 mV VDD, 5.88 mV VSS)
# lay at two pin channels whose rows end at a bank halo 4.3 and 4.7 um from
# the nearest logic strap, while the channel ends within 3.2 um stayed under
# 3.5 mV. Each row end beside a bank halo whose nearest logic pair on the row
# side lies more than 3.5 um away gets one pair, placed like the pairs beside
# the context macro. A row end that meets another macro's halo has no rows.
set far_limit 3.5
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
proc pdn_in_halo {boxes x y halo} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
      return 1
    }
  }
  return 0
}
set pairs [lmap position $row_ends {expr {$position}}]
set bank_added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y_mid [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # Each side: the row end, the side the rows lie on, the pair's position
  foreach {row_end side position} [list \
      [expr {$x0 - $row_halo}] -1 [expr {$x0 - $row_halo - 0.462}] \
      [expr {$x1 + $row_halo}] 1 [expr {$x1 + $row_halo + 0.15}]] {
    if {$row_end - 0.5 < $core_x0 || $row_end + 0.5 > $core_x0 + $core_width || \
        [pdn_in_halo $macro_boxes [expr {$row_end + 0.5 * $side}] $y_mid $row_halo]} {
      continue
    }
    # The nearest logic pair on the row side, counted from its first strap
    set k [expr {($row_end - $core_x0 - $logic_offset) / $logic_pitch}]
    set k [expr {$side > 0 ? ceil($k - 0.02) : floor($k + 0.02)}]
    set nearest [expr {$core_x0 + $logic_offset + $k * $logic_pitch}]
    if {abs($nearest - $row_end) <= $far_limit} {
      continue
    }
    set clash 0
    foreach other $pairs {
      if {abs($other - $position) < 0.8} {
        set clash 1
      }
    }
    if {$clash} {
      continue
    }
    add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} \
      -pitch $core_width -offset [expr {$position - $core_x0}] -number_of_straps 1
    lappend pairs $position
    puts [format "pdn: M5 strap pair at x %.3f um, %.2f um from the nearest logic pair" \
      $position [expr {abs($nearest - $row_end)}]]
    incr bank_added
  }
}
puts "pdn: $bank_added M5 strap pairs added at bank row ends far from a logic strap"
foreach offset $strap_offsets {
  add_pdn_stripe -grid {top} -layer {M6} -width $strap_width -spacing $strap_spacing \
    -pitch $band_period -offset $offset
}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}

# Macro grids, joined from their M4 pins to the M5 straps
define_pdn_grid -name {macro_upright} -voltage_domains {CORE} -macro \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid {macro_upright} -layers {M4 M5}
define_pdn_grid -name {macro_turned} -voltage_domains {CORE} -macro \
  -orient {R90 R270 MXR90 MYR90} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid {macro_turned} -layers {M4 M5}

# Block signal routing in the bands
# The obstructions keep the router out of the reserved M6 tracks. They must
# be left out of the abstract that the top reads, which routes its buses there.
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]
set bands 0
for {set base 0.0} {$base + $band_low < $die_height} {set base [expr {$base + $band_period}]} {
  set low [expr {round(($base + $band_low) * $dbu)}]
  set high [expr {min(round(($base + $band_high) * $dbu), [$die yMax])}]
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
  incr bands
}
puts "pdn: $bands M6 bands of [expr {56 * $m6_pitch}] um every $band_period um reserved"

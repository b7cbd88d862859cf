# Top bumps

# Place the bumps on a 50 um checkerboard, each a pin on its rail's M9 straps under the pad
set bump_pitch 50.0
set pad_size 16.0
set feed_length 2.0
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set columns [expr {int(($die_width - $pad_size) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $pad_size) / $bump_pitch) + 1}]
set x_first [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y_first [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# Collect each rail's M9 straps
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps($name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set terms($name) $bterm
}

# Create the bump pins
set half [ord::microns_to_dbu [expr {$pad_size / 2}]]
set step [ord::microns_to_dbu $feed_length]
set count(VDD) 0
set count(VSS) 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [ord::microns_to_dbu [expr {$x_first + $column * $bump_pitch}]]
    set y [ord::microns_to_dbu [expr {$y_first + $row * $bump_pitch}]]
    set bpin [odb::dbBPin_create $terms($name)]
    set pieces 0
    foreach strap $straps($name) {
      lassign $strap x0 y0 x1 y1
      set left [expr {max($x0, $x - $half)}]
      set right [expr {min($x1, $x + $half)}]
      set bottom [expr {max($y0, $y - $half)}]
      set top [expr {min($y1, $y + $half)}]
      if {$left >= $right || $bottom >= $top} { continue }
      for {set low $bottom} {$low < $top} {set low [expr {$low + $step}]} {
        odb::dbBox_create $bpin $m9 $left $low $right [expr {min($top, $low + $step)}]
        incr pieces
      }
    }
    if {$pieces == 0} { error "bump at ($x, $y) meets no $name strap on M9" }
    $bpin setPlacementStatus FIRM
    incr count($name)
  }
}
puts "Bumps: $count(VDD) VDD and $count(VSS) VSS on a $bump_pitch um checkerboard, $rows rows from y = $y_first um"

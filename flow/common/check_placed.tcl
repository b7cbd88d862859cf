# Placed-database checks

# Load the database named by CHECK_ODB
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "check_placed: FAIL no database"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

# Check that every instance, macros included, is placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  puts "check_placed: FAIL $unplaced instances are not placed"
  incr failures
} else {
  puts "check_placed: PASS every instance is placed"
}

# Check that macros lie inside the core and overlap nothing
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check_placed: FAIL macro [$inst getName] lies outside the core"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "check_placed: FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr failures
    }
  }
}
puts "check_placed: [llength $macros] macros checked"

# Check legality of the standard cells
if {[catch {check_placement -verbose} message]} {
  puts "check_placed: FAIL check_placement: $message"
  incr failures
} else {
  puts "check_placed: PASS check_placement"
}

# Check that every supply pin is on its net and each net is whole
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "check_placed: FAIL no supply net $net_name"
    incr failures
    continue
  }
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "check_placed: FAIL check_power_grid $net_name: $message"
    incr failures
  } else {
    puts "check_placed: PASS check_power_grid $net_name"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  puts "check_placed: FAIL $floating supply pins are on no net"
  incr failures
} else {
  puts "check_placed: PASS every supply pin is on a net"
}

if {$failures} {
  puts "check_placed: FAILED $failures checks"
  exit 1
}
puts "check_placed: PASS"
exit 0

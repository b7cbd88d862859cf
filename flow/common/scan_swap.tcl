# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL"} {
  error "scan_swap: no scan_en port"
}
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

# Swap every flop for its scan twin
# The twin keeps D, CLK and QN. SE goes to scan_en and SI to the flop's own
# D net, so the flop behaves as before in either state of scan_en until the
# chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(DFFHQN|DFFLQN)(x[0-9])(_ASAP7_75t_[A-Z]+)$} $name -> kind drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      lappend kept $name
    }
    continue
  }
  set twin_name [dict get {DFFHQN SDFH DFFLQN SDFL} $kind]$drive$flavour
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin $twin_name for [$inst getName]"
  }
  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin ${inst_name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  set d_net [[$inst findITerm D] getNet]
  if {$d_net ne "NULL"} {
    [$scan_inst findITerm SI] connect $d_net
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  incr swapped
}
puts "scan_swap: $swapped flops swapped for scan flops"

# Refuse flops that have no scan twin
if {[llength $kept]} {
  error "scan_swap: flops without a scan twin: [lsort -unique $kept]"
}

# Placed engine timing at the slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(ENGINE_RESULTS)
set reports $::env(ENGINE_REPORTS)
file mkdir $reports

# Read the slow corner
foreach vt {L R SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Find the macros of the hash path
proc macro_of_lane {lane} {
  foreach cell [get_cells -filter "ref_name == fakeram_256x64" *] {
    set name [get_full_name $cell]
    set indices [regexp -all -inline {\[(\d+)\]} $name]
    if {[llength $indices] && [lindex $indices end] == $lane} {
      return $cell
    }
  }
  error "no bank for lane $lane"
}

# Add a heading to a report
proc note {file text} {
  set channel [open $file a]
  puts $channel "\n$text"
  close $channel
}

# Time the database with the constraints of functional mode
set stage $::env(ENGINE_STAGE)
set odb $results/$::env(ENGINE_ODB)
puts "report_timing: $stage from [file tail $odb]"
read_db $odb
set ::SIGNOFF_MODE func
read_sdc constraints/pfe_engine.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Report the worst paths
set file $reports/$stage.txt
report_tns > $file
report_wns >> $file
report_worst_slack -max >> $file
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $file
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -format full_clock_expanded >> $file

# Report the hash path of review finding R10
set context [get_cells -filter "ref_name == fakeram_256x128" *]
set address_pins {}
foreach lane {0 1 2} {
  lappend address_pins {*}[get_pins -of_objects [macro_of_lane $lane] -filter "lib_pin_name =~ addr_in*"]
}
note $file "Hash path from the context macro to the address pins of lanes 0 to 2"
report_checks -path_delay max -from [get_pins -of_objects $context -filter "lib_pin_name == clk"] -to $address_pins \
  -fields {slew cap fanout} -format full_clock_expanded >> $file

# Report the match-vector loop through the banks
set bank_outputs [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "direction == output"]
note $file "Bank read to the match vector"
report_checks -path_delay max -through $bank_outputs -fields {slew cap fanout} >> $file

puts "report_timing: $stage worst slack [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
puts "report_timing: $stage written to $file"

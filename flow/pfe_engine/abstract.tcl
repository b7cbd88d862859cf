# Engine abstract for the top

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(ENGINE_CORNER)
set out $::env(ENGINE_ABSTRACT)
file mkdir $out

# Read one corner alone
# With several corners loaded the fast view takes the slow clock-to-output,
# so each corner gets a session of its own.
set tag [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(ENGINE_ODB)

# Time the ports without a driving cell on the clock port
set ::env(SDC_FOR_VIEWS) 1
set ::SIGNOFF_MODE func
read_sdc constraints/pfe_engine.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model $out/pfe_engine_$corner.lib
puts "abstract: wrote $out/pfe_engine_$corner.lib"

# Write the layout view once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/pfe_engine.lef
  puts "abstract: wrote $out/pfe_engine.lef"
}

# Engine hand-off views

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(ENGINE_CORNER)
set out $::env(ENGINE_VIEWS)
set ::env(CORNERS) $corner

# Read one corner alone
# With several corners loaded every view takes the slow clock-to-output, so
# each corner gets a session of its own.
set tag [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach vt {L R SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty -corner $corner $lib
    }
  }
}
read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(ENGINE_ODB)
read_spef $::env(ENGINE_SPEF)

# Time the ports from the built tree, without a driving cell on the clock port
set ::env(SDC_FOR_VIEWS) 1
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/pfe_engine.sdc

# Read the parasitics again, since the loads were set after them
read_spef $::env(ENGINE_SPEF)
source flow/pfe_engine/stage_report.tcl
engine_report "views $corner"

# Write the timing view
write_timing_model -library_name pfe_engine_$corner $out/pfe_engine_$corner.lib
puts "views: wrote $out/pfe_engine_$corner.lib"

# Write the layout view once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/pfe_engine.lef
  puts "views: wrote $out/pfe_engine.lef"
}

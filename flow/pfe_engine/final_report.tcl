# Final figures on extracted parasitics

source $::env(ENGINE_FLOW)/stage_report.tcl
engine_report "final"

# Derate figures of the engine's timing view at one corner

# The engine is read as its views were written (flow/pfe_engine/views.tcl):
# one corner alone, the constraints for views, and the data inputs driven.
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/derate_fold.tcl
set corner $::env(HANDOFF_CORNER)
read_corner_session $corner $::env(HANDOFF_MACRO_LIBS) $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF)
set ::env(SDC_FOR_VIEWS) 1
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
read_spef $::env(HANDOFF_SPEF)
derate_fold $::env(HANDOFF_OUT) clk

# Top timing view of one corner

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/derate_fold.tcl
set corner $::env(HANDOFF_CORNER)

# Read one corner alone
# With several corners loaded every view takes the slow clock-to-output, so
# each corner gets a session of its own. The engines are read as their own
# view of the same corner.
read_corner_session $corner $::env(HANDOFF_MACRO_LIBS) $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF)

# Read the functional constraints without a driving cell on the clock port
read_sdc $::env(HANDOFF_SDC)

# Read the parasitics again, since the loads were set after them
read_spef $::env(HANDOFF_SPEF)

# Write the timing view before any timing report
# A timing update ahead of write_timing_model raised every clock-to-output
# arc of this view by 36 ps at SS, with the setup and hold arcs unchanged.
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_OUT)
puts "handoff: wrote $::env(HANDOFF_OUT) at the $corner corner"

# Report the slack of the layout that the view was written from
set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "handoff: pfe_top at the $corner corner, worst setup slack $setup ps, worst hold slack $hold ps"

# Derate figures for the view's setup and hold arcs, last, since they change
# the constraints
derate_fold $::env(HANDOFF_FOLD) clk

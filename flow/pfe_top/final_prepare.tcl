# Final report preparation

# Give M8 and M9 the extraction rules' resistance
# The platform leaves both at zero, which stops the flow's drop analysis of
# the power meshes (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
puts "final_prepare: M8 and M9 resistance set for the drop analysis"

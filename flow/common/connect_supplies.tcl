# Supply connections after placement

# Connect the supply pins of cells added by repair, which the flow
# otherwise joins only at its final report
global_connect

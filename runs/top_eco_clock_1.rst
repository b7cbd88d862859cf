top_eco_clock_1
===============

The top's clock ECO stage of commit 4c2e339 (``flow/pfe_top/eco_clock.tcl``)
run on the routed database of top_route_7 with 6 threads. The stage
balances the engine and strip taps on the extracted wires with delay
buffers, then takes every wire off and routes the whole top again along the
kept global-route guides. The earlier form, which kept the wires and routed
only the changed nets, had stopped three times on DRT-1231.

Figures
-------

Slack is read with the flow's constraints (``scan_en`` free) at the ECO
stage, not in sign-off.

============================  ================  ================
Figure                        top_route_7       after the stage
============================  ================  ================
Delay buffers                 -                 33 (``clktap_144``
                                                was 135 ps early)
Detailed route                0 violations      0 violations,
                                                about 30 min
Setup SS                      -45.6 ps          -72.4 ps
Hold FF                       -70.1 ps          -33.1 ps, -24.5 ps
                                                after the flavour
                                                swaps
``st_valid`` to the north     -89.8 ps          -33.5 ps
clock gate enables (sign-off
before, flow after)
============================  ================  ================

Setup got worse because the north taps were delayed to meet the spine:
the north strip's ``out_data`` into ``u_router/broadcast_fields`` now
launches later, and the router's paths into the spine's ``turn_copy``
read -30 ps. The hold misses that remain after the stage start mostly at
input ports (``scan_in`` into the spine, ``cd_ready`` into ``u_output``,
``st_data`` into the north skid buffers), which the buffer ECO stage that
follows it in the flow (commit e75b873) repairs.

The run's build was lost with its machine, and sign-off was not run on it.

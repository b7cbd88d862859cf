name,figure,value
pfe_engine,bench_payload_gbps,102.4
pfe_engine,bench_virus_end_ns,17638
pfe_engine,bench_virus_start_ns,1638
pfe_engine,cell_area_um2,3520.36
pfe_engine,core_area_um2,29629.6
pfe_engine,die_area_um2,30422.8
pfe_engine,excepted_endpoints,0
pfe_engine,exceptions,1
pfe_engine,hold_slack_ns,0.007036
pfe_engine,period_ns,1
pfe_engine,power_mw,84.7498
pfe_engine,setup_slack_ns,0.003828
pfe_engine,synth_cells,20254
pfe_engine,timed_endpoints,18633
pfe_engine,wire_length_um,325387
pfe_top,bench_payload_gbps,819.2
pfe_top,bench_virus_end_ns,7731.5
pfe_top,bench_virus_start_ns,4731.5
pfe_top,cell_area_um2,5536.17
pfe_top,core_area_um2,287224
pfe_top,die_area_um2,288798
pfe_top,excepted_endpoints,0
pfe_top,exceptions,1
pfe_top,hold_slack_ns,0.003452
pfe_top,period_ns,1
pfe_top,power_mw,716.216
pfe_top,setup_slack_ns,0
pfe_top,synth_cells,19463
pfe_top,timed_endpoints,29078
pfe_top,wire_length_um,776220

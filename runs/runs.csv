run,stage reached,WNS (ps),TNS (ps),hold WNS (ps),overflow,DRC,cell area (um2),commit
engine_placement_1,detailed place,+116.6,0,,,,2984,a37a49e
top_placement_1,detailed place,-427.3,-25675,,,,,a37a49e
top_ir_grid_1,floorplan grid,,,,,,,a37a49e
top_placement_2,detailed place,+84.6,0,+19.6 (ideal clocks),,,3693,142c092
engine_cts_1,global route,-308.7,-64746,-90.4 (FF),0,,3331,539251f
engine_cts_2,detailed route (stopped; 15 violations),+3.7 (global route),0,+4.3 (FF),0,15,3471,7820ce6
engine_route_1,detailed route,-10.2 (extracted),-17,-1.9 (FF),0,0,3471,e2af301
engine_cts_3,detailed route and ECO,+3.1 (extracted),0,+2.5 (FF),0,0,3487,438f736
engine_grid_1,global route (failed),,,,16,,,trial grid not kept
top_route_1,detailed route and final,-298.4 (extracted),-26158,-160.2 (FF),69141 (M7 kept),0,5855,40ac1e4
top_grt_1,global route (scratch),,,,27 (M7) / 3334,,,analysis of top_route_1's tree database
top_ir_split_1,IR analysis (scratch),,,,,,,8955da1
top_cts_trials_1,tree stage (scratch),,,,,,,see record
top_route_2,detailed route (final not run),-216.7 (tree),-2830,-75.4 (FF; tree),16 (M7) / 3116,1,5915,486a3d0
top_route_3,detailed route and final,-231.9 (final report),-14629,-101.2 (FF),21 (M7) / 3146,1,5232,1caa24d
engine_grid_2,routed and ECO,-55.4 (final report),-177,+3.0 (FF),0,0,,4e6e9af (branch exp-engine-grid2)
top_route_4,detailed route and final report (no GDS),-88.2 (final report),-2892,-96.0 (SS),2826,1,4704,1ef66f4
top_route_5,signoff (make signoff build),-88.1 (signoff),-2045,-100.2 (FF),2735,0,4878,5013253
engine_route_2,signoff (ECO stage and views),+6.6 (final report),0,-2.4 (FF; signoff),0,0,3439,b1e21d1 (route) and 02918fa (ECO and views)
top_route_6,detailed route and clock ECO (development),-74.0 (after clock ECO),,-12.3 (FF; after clock ECO),2870,0,4854,eb51236 (scratch worktree)
top_grt_2,global route iterations (scratch),,,,896 (20 iterations),,,eb51236 (scratch)
top_route_7,signoff (make_signoff_2 build),-89.8 (signoff),-1638,-49.8 (FF; signoff),3405,0,4880,82f227a
handoff_2,hand-off views and view-against-flat check,,,,,,,82f227a
make_signoff_2,make signoff (both levels and own checks),,,,,,,82f227a
release_1,release runs (signoff --release),,,,,,,82f227a
engine_grt_balance,global route (clean checkout; stopped),,,,,,,c7afa53 to 2c15a2d (see engine_route_2)
handoff_1,hand-off views and view-against-flat check,-88.1 (views; -136.3 flat),,-100.2 (FF; views; -109.5 flat),,,,5013253
ir_assembled_1,assembled IR check (1.645% / 1.647% at 1.25 x),,,,,,,5013253
gatesim_scan_trace_1,gate-level scan test traced (bench fault),,,,,,,5013253
bist_final_netlist_1,BIST on the final netlists (gate-level logs),,,,,,,5013253
mutant_survivor_92,mutant survivor reasoned (not a proof),,,,,,,5013253
engine_margins_1,global route (three margin trials; two overflowed),,,,14 / 11 / 0,,,44cb7ed 4f662dd 49763b6
eco_route_1,buffer ECO on engine_route_2 (development version),-26.9 (routed),,+3.0 (FF; after the ECO),,0,,before e75b873
top_eco_clock_1,clock ECO on top_route_7 (full reroute),-72.4 (flow SDC),,-33.1 (FF; flow SDC),,0,,4c2e339
top_grt_3,global route (development top; stopped in detailed route),-43.3,,-5.2 (FF),,,,e75b873
engine_route_3,signoff (SIGNOFF OPEN: clock slew at TT open),+6.3 (signoff SS),0,+3.0 (FF; signoff),0,0,3476,012f9d3
engine_route_4,final report (clock step of the buffer ECO; not signed off),+6.4 (final report),0,-2.1 (FF; final report),0,0,3477,2123516
top_route_8,sign-off for slack clocks and electrical only (all open),-139.1 (signoff SS),-5891 (final report),-27.2 (FF; signoff; -55.8 at SS),3261,0,5045 (global route),012f9d3 and 2123516
engine_route_5,buffer ECO (clock steps routed; buffer ECO failed),-10.3 (clock steps; extracted),,-14.4 (FF; clock steps; extracted),0,49 (failed ECO route; not used),,7746a88 and b778042
top_route_9,buffer ECO (stopped; no final),-97.1 (clock ECO; extracted),,-22.8 (FF; clock ECO; extracted),3174,,,7746a88 and 7700609
engine_route_6,signoff (SIGNOFF PASS),+14.6 (signoff SS),0,+3.1 (FF; signoff),0,0,3482,7700609
top_route_10,sign-off without DRC and the function checks (slack and electrical open),-28.2 (signoff SS),-156 (final report),-22.3 (FF; signoff),3720,0,5276,7700609
top_route_11,sign-off for slack clocks and electrical only (open),-25.6 (signoff SS),-137 (final report),-6.5 (FF; signoff),3720,0,,d9d80ab (from the buffer ECO on top_route_10)
engine_route_7,signoff (SIGNOFF PASS; recorded),+4.7 (signoff SS),0,+3.1 (FF; signoff),0,0,3482,d9d80ab (from the buffer ECO on engine_route_6)
top_route_12,sign-off without DRC coverage and mutants (slack electrical open; clocks fail at FF),-5.1 (signoff SS),-27 (final report),-19.0 (FF; signoff),3720 (top_route_10's global route),0,5390,5b0b12f (final ECO stages on top_route_11)
top_route_13,final report only (not signed off),-50.9 (final report SS),-115 (final report),+4.6 (FF; final report),3720 (top_route_10's global route),0,5407,dae7834 (final ECO stages on top_route_11 in a copy of the build folder)
top_route_14,recorded sign-off (slack electrical open; clocks fails only on a stale pending row),-51.9 (signoff SS),-59 (final report),+6.5 (FF; signoff),3720 (top_route_10's global route),0,5391,dae7834 (make from the clock ECO on engine_route_7's views)
top_route_15,sign-off timing checks only (slack open: one hold miss at FF),0 (signoff SS; setup met),0,-3.5 (FF; signoff),3276,0,5534,9c7f2af (make from placement on engine_route_7's views)
top_route_13 (fix step f721787),sign-off timing checks only on the copy (slack electrical open),-17.6 (signoff SS),-72 (signoff),-5.8 (SS; signoff),3720 (top_route_10's global route),0,5446,f721787 (fix step on top_route_13's clock step; 4 slew pins worst 538.5 ps)
top_route_13 (stages of 7e12fb7),sign-off timing checks only on the copy (slack electrical pass; fail only on stale pending rows),0 (signoff SS; setup met),0,+0.9 (SS; signoff),3720 (top_route_10's global route),0,,7e12fb7 (fix step and flavour swap stage on top_route_13's clock step; no slew pin)
handoff_3,hand-off views and view-against-flat check (8 of 112 groups over),,,,,,,5942e8a (engine_route_7 and top_route_15)
top_route_15 (hold patch 3215cd0),hold patch stage on a copy of the swap stage database (own extraction; no final stage or sign-off),0 (flow script SS; setup met),0,+5.6 (FF; flow script),3276,0,,3215cd0 (19 hold buffers; 38 nets routed clean in 50 min at 4 threads)
top_route_16,recorded sign-off SIGNOFF PASS (29 passed),0 (signoff SS; latch borrow),0,+6.1 (FF; signoff),3276 (top_route_15 route),0,5537,bb5d0c7 (flow 3215cd0; make from the clock ECO stage)
ir_window_2,64-byte window IR on engine_route_7 (IR WINDOW PASS; VDD 0.450% VSS 0.449%),,,,,,,cc34c91 (engine_route_7)
handoff_4,hand-off views and view-against-flat check on top_route_16 (8 of 112 groups over),,,,,,,cc34c91 (engine_route_7 and top_route_16)
top_route_15 (hold patch ba324a1),hold patch stage on a copy of the swap stage database: failed (DPL-0050 no SLVT fillers after a clean route; nothing written),0 (flow script SS; before),0,-3.5 (FF; before),3276,0 (route of 38 nets),,ba324a1 (19 hold buffers; 50 min at 4 threads; fixed in 3215cd0)
make_signoff_3,make signoff (both levels SIGNOFF PASS; 21 of 21 steps; lock not applicable in that clone),0 (signoff SS),0,+6.1 (FF; signoff),,0,,2b4df5b (engine_route_7 and top_route_16 kept)
handoff_5,hand-off views with the derates folded into the setup and hold arcs (HANDOFF CHECK PASS; 0 of 112 groups over),,,,,,,23bbc4f (engine_route_7 and top_route_16)
make_signoff_4,make signoff (both levels SIGNOFF PASS with the lock compared; 22 of 22 steps with the hand-off check),0 (signoff SS),0,+6.1 (FF; signoff),,0,,76004b3 (engine_route_7 and top_route_16 kept)
repeat_top_1,top's hold patch and flavour swap stages made again on a copy of top_route_16 (patch identical; swap differs in 6 cells' flavours),,,,,,,f24d8a0 (top_route_16 copy)
handoff_6,hand-off views after the sessions' common loading became one procedure (views and SDCs identical to make_signoff_4's; HANDOFF CHECK PASS),,,,,,,committed with it (engine_route_7 and top_route_16)
engine_route_8,global route (stopped in detailed route; 12 threads),-96.1 (global route),-533.5,-33.6 (FF; global route),0,,3774,db4f7a6
engine_route_9,global route repair (stopped; 12 threads),-205.9 (repair in progress),-3647.5,,0,,,e104711
engine_repeat_1,global route (stopped in detailed route; repeats engine_route_6),-20.8 (global route),-20.8,+1.8 (FF; global route),0,,,4043851
engine_route_10,signoff (SIGNOFF FAIL: hold at FF -3.3 ps on three stream inputs; outline 30490 um2 over 30425),+17.9 (signoff SS),0,-3.3 (FF; signoff),0,0,3517,02bce9f
engine_route_11,global route repair (stopped; outline held at 30425 um2),-624.9 (repair in progress),-4573.4,,0,,,7013e1d
engine_route_12,recorded signoff (SIGNOFF OPEN: 27 passed; goals open on the die area 30490 um2),+20.1 (signoff SS),0,+3.0 (FF; signoff),0,0,3535,db0dfd5
engine_route_13,global route repair (stopped; frozen outline 245.484 x 123.93 um),-753.4 (global route repair start),-130961.8,,0,,,uncommitted flow of 1775e04 with the frozen outline
engine_route_14,recorded signoff (SIGNOFF PASS: 28 passed; frozen outline 30423 um2),+3.8 (signoff SS),0,+7.0 (FF; signoff),0,0,3520,b916ab0
top_route_17,final stage (no sign-off run),0 (flow report SS),0,-0.5 (FF; flow report),3664 (global route),0 (detailed route),5536 (final),9775fa0 (engine_route_14 views)
top_route_18,recorded signoff (SIGNOFF PASS: 29 passed; own skew check fails at +41.2 ps at FF),0 (signoff SS),0,+2.1 (FF; signoff),3664 (top_route_17's global route),0,5536,5b12239 (engine_route_14 views)
top_route_19,recorded signoff (SIGNOFF PASS: 29 passed; every own check passes),0 (signoff SS),0,+3.5 (FF; signoff),3664 (top_route_17's global route),0,5536,8091ffa (engine_route_14 views)
engine_route_15,signoff without --record (SIGNOFF PASS: 28 passed; rebuilt from synthesis in an empty build folder),+12.1 (signoff SS),0,+6.1 (FF; signoff),0,0,3520,a679cd3
top_route_20,signoff in make_signoff_7 (SIGNOFF FAIL: 27 passed; slack fails at one endpoint),0 (signoff SS),0,-1.8 (FF; signoff),4006 (global route),0 (detailed route),5731 (final),a679cd3 (engine_route_15 views)

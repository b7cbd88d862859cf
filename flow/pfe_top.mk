# Top-level flow targets

TOP_BUILD := build/pfe_top
TOP_STAMPS := $(TOP_BUILD)/stamps
# Threads of the stages up to the clock ECO, and of the ECO stages after
# it, whose detailed routes take most of their time. A stage repeats
# exactly only at a fixed count, so the counts are fixed here.
TOP_CORES := 12
TOP_ECO_CORES := 12

# Engine views: the final ones once the engine flow has written them, the
# placed engine's abstract until then
TOP_ENGINE_VIEWS ?= $(if $(wildcard build/pfe_engine/views/pfe_engine.lef),build/pfe_engine/views,build/pfe_engine/abstract)
ENGINE_LEF ?= $(TOP_ENGINE_VIEWS)/pfe_engine.lef
ENGINE_LIB ?= $(TOP_ENGINE_VIEWS)/pfe_engine_slow.lib
ENGINE_FAST_LIB ?= $(TOP_ENGINE_VIEWS)/pfe_engine_fast.lib
ENGINE_TYPICAL_LIB ?= $(TOP_ENGINE_VIEWS)/pfe_engine_typical.lib
ENGINE_GDS ?= build/pfe_engine/results/asap7/pfe_engine/base/6_final.gds
TOP_NETLIST ?=

# The platform overwrites DONT_USE_CELLS, so the lists are given on the
# command line. Synthesis keeps DFFHQx4 out because it has no scan twin, and
# later stages free the scan flops and clock gates for sizing.
TOP_DONT_USE_SYNTH = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICGx*DC*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/pfe_top/config.mk) \
  WORK_HOME=$(abspath $(TOP_BUILD)/orfs) \
  TOP_BUILD=$(abspath $(TOP_BUILD)) \
  ENGINE_LEF=$(abspath $(ENGINE_LEF)) \
  ENGINE_LIB=$(abspath $(ENGINE_LIB)) \
  NUM_CORES=$(TOP_CORES) \
  $(if $(TOP_NETLIST),SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)))
TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/pfe_top/base
TOP_LOGS = $(TOP_BUILD)/orfs/logs/asap7/pfe_top/base

# From the clock tree on, the flow reads layout.mk, which adds its settings to
# config.mk, so the earlier stages keep their inputs.
TOP_ORFS_LAYOUT = $(TOP_ORFS) DESIGN_CONFIG=$(abspath flow/pfe_top/layout.mk) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  ENGINE_FAST_LIB=$(abspath $(ENGINE_FAST_LIB)) ENGINE_GDS=$(abspath $(ENGINE_GDS))

# Inputs of each stage, hashed by content; placement (timing-driven, with
# its repair) and the global route's repair read the engine's views too
TOP_INPUTS.synth = $(sort $(wildcard rtl/top/*.sv rtl/common/*.sv)) constraints/pfe_top.sdc \
  flow/pfe_top/config.mk $(ENGINE_LEF) $(ENGINE_LIB) $(TOP_NETLIST)
TOP_INPUTS.floorplan = $(TOP_BUILD)/synth.v flow/pfe_top/floorplan.py flow/pfe_top/pdn.tcl flow/pfe_top/bumps.tcl \
  flow/common/scan_swap.tcl flow/pfe_top/config.mk constraints/pfe_top.sdc $(ENGINE_LEF) $(ENGINE_LIB)
TOP_INPUTS.place = $(TOP_BUILD)/floorplan.odb flow/pfe_top/config.mk constraints/pfe_top.sdc flow/pfe_top/scan_stitch.tcl \
  flow/common/connect_supplies.tcl $(ENGINE_LIB)
TOP_INPUTS.ir-grid = $(TOP_BUILD)/floorplan.odb flow/pfe_top/ir_grid.tcl flow/pfe_top/ir_map.py scripts/ir_map.py
TOP_INPUTS.picture = $(TOP_BUILD)/placed.odb flow/pfe_top/picture.py
TOP_INPUTS.cts = $(TOP_BUILD)/placed.odb flow/pfe_top/config.mk flow/pfe_top/layout.mk constraints/pfe_top.sdc \
  $(addprefix flow/pfe_top/,parasitics.tcl clock_procs.tcl cts_pre.tcl cts_post.tcl scan_order.tcl stage_report.tcl) \
  $(ENGINE_LIB) $(ENGINE_FAST_LIB)
TOP_INPUTS.route = $(TOP_BUILD)/cts.odb flow/pfe_top/global_route_prepare.tcl flow/pfe_top/global_route_report.tcl \
  $(ENGINE_LIB) $(ENGINE_FAST_LIB)
TOP_INPUTS.eco-clock = $(TOP_BUILD)/routed.odb flow/pfe_top/eco_clock.tcl flow/pfe_top/stage_report.tcl \
  flow/pfe_top/clock_procs.tcl constraints/pfe_top.sdc $(ENGINE_LIB) $(ENGINE_FAST_LIB)
TOP_INPUTS.eco-route = $(TOP_BUILD)/eco_clock.odb flow/common/eco_route.tcl constraints/pfe_top.sdc $(ENGINE_LIB) $(ENGINE_FAST_LIB)
TOP_INPUTS.eco = $(TOP_BUILD)/eco_route.odb flow/common/eco.tcl constraints/pfe_top.sdc $(ENGINE_LIB) $(ENGINE_FAST_LIB)
TOP_INPUTS.eco-final-clock = $(TOP_BUILD)/eco.odb flow/pfe_top/eco_final.tcl flow/pfe_top/clock_procs.tcl \
  flow/pfe_top/stage_report.tcl constraints/pfe_top.sdc $(ENGINE_LIB) $(ENGINE_TYPICAL_LIB) $(ENGINE_FAST_LIB)
TOP_INPUTS.eco-final = $(TOP_BUILD)/eco_final_clock.odb flow/pfe_top/eco_final.tcl flow/pfe_top/clock_procs.tcl \
  flow/pfe_top/stage_report.tcl constraints/pfe_top.sdc $(ENGINE_LIB) $(ENGINE_TYPICAL_LIB) $(ENGINE_FAST_LIB)
TOP_INPUTS.eco-swap = $(TOP_BUILD)/eco_final.odb flow/pfe_top/eco_swap.tcl constraints/pfe_top.sdc \
  $(ENGINE_LIB) $(ENGINE_TYPICAL_LIB) $(ENGINE_FAST_LIB)
TOP_INPUTS.eco-patch = $(TOP_BUILD)/eco_swap.odb flow/pfe_top/eco_patch.tcl flow/pfe_top/clock_procs.tcl \
  constraints/pfe_top.sdc $(ENGINE_LIB) $(ENGINE_TYPICAL_LIB) $(ENGINE_FAST_LIB)
TOP_INPUTS.final = $(TOP_BUILD)/eco_patch.odb flow/pfe_top/final_prepare.tcl flow/pfe_top/final_report.tcl $(ENGINE_GDS)
TOP_INPUTS.routed-picture = $(TOP_BUILD)/final/6_final.odb flow/pfe_top/picture.py

.PHONY: top-synth top-floorplan top-place top-ir-grid top-picture top-cts top-route top-eco-clock top-eco-route top-eco \
  top-eco-final-clock top-eco-final top-eco-swap top-eco-patch top-final top-routed-picture \
  top-clean FORCE
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/placed.odb
top-ir-grid: $(TOP_BUILD)/ir_grid/summary.txt
top-picture: $(TOP_BUILD)/placed.png
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/routed.odb
top-eco-clock: $(TOP_BUILD)/eco_clock.odb
top-eco-route: $(TOP_BUILD)/eco_route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-eco-final-clock: $(TOP_BUILD)/eco_final_clock.odb
top-eco-final: $(TOP_BUILD)/eco_final.odb
top-eco-swap: $(TOP_BUILD)/eco_swap.odb
top-eco-patch: $(TOP_BUILD)/eco_patch.odb
top-final: $(TOP_BUILD)/final/6_final.odb
top-routed-picture: $(TOP_BUILD)/routed.png

# Rewrite a stage's stamp only when the hash of its inputs changes. The hash
# names the views by their paths inside the checkout, so that a checkout laid
# anew at another place finds its stages current.
$(TOP_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo "$(ENGINE_LEF) $(ENGINE_LIB) $(TOP_DONT_USE_SYNTH) $(TOP_DONT_USE) $(if $(filter cts route eco-clock eco-route eco final,$*),$(ENGINE_FAST_LIB) $(FLOW_HOME))$(if $(filter eco-final-clock eco-final eco-swap eco-patch,$*),$(ENGINE_FAST_LIB) $(ENGINE_TYPICAL_LIB) $(FLOW_HOME))"; \
	  sha256sum $(TOP_INPUTS.$*) | cut -c1-64; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "pfe_top: $* inputs changed"; fi

$(TOP_STAMPS)/synth.hash: $(TOP_INPUTS.synth)
$(TOP_STAMPS)/floorplan.hash: $(TOP_INPUTS.floorplan)
$(TOP_STAMPS)/place.hash: $(TOP_INPUTS.place)
$(TOP_STAMPS)/ir-grid.hash: $(TOP_INPUTS.ir-grid)
$(TOP_STAMPS)/picture.hash: $(TOP_INPUTS.picture)
$(TOP_STAMPS)/cts.hash: $(TOP_INPUTS.cts)
$(TOP_STAMPS)/route.hash: $(TOP_INPUTS.route)
$(TOP_STAMPS)/eco-clock.hash: $(TOP_INPUTS.eco-clock)
$(TOP_STAMPS)/eco-route.hash: $(TOP_INPUTS.eco-route)
$(TOP_STAMPS)/eco.hash: $(TOP_INPUTS.eco)
$(TOP_STAMPS)/eco-final-clock.hash: $(TOP_INPUTS.eco-final-clock)
$(TOP_STAMPS)/eco-final.hash: $(TOP_INPUTS.eco-final)
$(TOP_STAMPS)/eco-swap.hash: $(TOP_INPUTS.eco-swap)
$(TOP_STAMPS)/eco-patch.hash: $(TOP_INPUTS.eco-patch)
$(TOP_STAMPS)/final.hash: $(TOP_INPUTS.final)
$(TOP_STAMPS)/routed-picture.hash: $(TOP_INPUTS.routed-picture)

# Synthesis with the engine as a black box
$(TOP_BUILD)/synth.v: $(TOP_STAMPS)/synth.hash
	@echo "pfe_top: synthesis"
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_SYNTH)" synth
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# Floorplan, pins and power grid
$(TOP_BUILD)/floorplan.odb: $(TOP_STAMPS)/floorplan.hash
	@echo "pfe_top: floorplan"
	python3 flow/pfe_top/floorplan.py --engine-lef $(ENGINE_LEF) --out $(TOP_BUILD)/gen
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# Placement through detailed placement
$(TOP_BUILD)/placed.odb: $(TOP_STAMPS)/place.hash
	@echo "pfe_top: placement"
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-place
	cp $(TOP_RESULTS)/3_place.odb $@

# Clock trunk, register tree, engine feed and repair
$(TOP_BUILD)/cts.odb: $(TOP_STAMPS)/cts.hash
	@echo "pfe_top: clock tree"
	$(TOP_ORFS_LAYOUT) clean_cts
	$(TOP_ORFS_LAYOUT) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $@
	@grep -h '^top_report:\|^cts_post: .* round\|^cts_post: engine' $(TOP_LOGS)/4_1_cts.log

# Global route, then detailed route
$(TOP_BUILD)/routed.odb: $(TOP_STAMPS)/route.hash
	@echo "pfe_top: routing"
	$(TOP_ORFS_LAYOUT) clean_route
	$(TOP_ORFS_LAYOUT) do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_BUILD)/global_routed.odb
	@grep -h '^top_report:' $(TOP_LOGS)/5_1_grt.log
	# Detailed route from the global route above; do-route would run it again
	$(TOP_ORFS_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@
	@grep -h 'DRT-0199\|Total wire length' $(TOP_LOGS)/5_2_route.log | tail -3

# Clock balance and slew repair on the routed database: delay buffers in
# front of the early taps on the extracted wires, buffers on nets over the
# slew limit, then the detailed route again from the global route's guides
$(TOP_BUILD)/eco_clock.odb: $(TOP_STAMPS)/eco-clock.hash
	@echo "pfe_top: clock ECO"
	mkdir -p $(TOP_BUILD)/eco_clock
	for step in extract apply; do \
	  ECO_STEP=$$step ECO_WORK=$(abspath $(TOP_BUILD)/eco_clock) ECO_ODB=$(abspath $(TOP_BUILD)/routed.odb) \
	  ECO_SPEF=$(abspath $(TOP_BUILD)/eco_clock/routed.spef) ECO_OUT=$(abspath $@) ECO_SDC=$(abspath constraints/pfe_top.sdc) \
	  ECO_SLOW_LIBS="$(abspath $(ENGINE_LIB))" ECO_FAST_LIBS="$(abspath $(ENGINE_FAST_LIB))" \
	  openroad -exit -no_init -threads $(TOP_CORES) flow/pfe_top/eco_clock.tcl > $(TOP_BUILD)/eco_clock/eco_clock_$$step.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/eco_clock/eco_clock_$$step.log; exit 1; }; \
	done
	@grep -h '^eco_clock:' $(TOP_BUILD)/eco_clock/eco_clock_apply.log | tail -4

# Setup repair, hold buffers and slew splits on the routed database, read on
# the extracted wires, with only the nets of new, resized or moved cells
# routed again; hold at both corners, up to 1,000 endpoints a round; the
# detailed route then runs on every net along the kept guides (ECO_ROUTE_ALL),
# except the clock nets that the ECO did not change (ECO_KEEP_CLOCK_WIRES)
$(TOP_BUILD)/eco_route.odb: $(TOP_STAMPS)/eco-route.hash
	@echo "pfe_top: hold buffer ECO"
	mkdir -p $(TOP_BUILD)/eco_route
	for step in extract apply; do \
	  ECO_STEP=$$step ECO_WORK=$(abspath $(TOP_BUILD)/eco_route) ECO_ODB=$(abspath $(TOP_BUILD)/eco_clock.odb) \
	  ECO_OUT=$(abspath $@) ECO_SDC=$(abspath constraints/pfe_top.sdc) ECO_LOG=$(abspath $(TOP_BUILD)/eco_route)/eco_route_$$step.log \
	  ECO_MIN_LAYER=M2 ECO_MAX_LAYER=M7 ECO_EMPTY_LAYER=M8 ECO_CLOCK_LAYERS=M5-M7 ECO_HOLD_ENDPOINTS=1000 ECO_SETUP_MARGIN=15 ECO_ROUTE_ALL=1 ECO_KEEP_CLOCK_WIRES=1 \
	  ECO_SLOW_LIBS="$(abspath $(ENGINE_LIB))" ECO_FAST_LIBS="$(abspath $(ENGINE_FAST_LIB))" \
	  openroad -exit -no_init -threads $(TOP_ECO_CORES) flow/common/eco_route.tcl > $(TOP_BUILD)/eco_route/eco_route_$$step.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/eco_route/eco_route_$$step.log; exit 1; }; \
	done
	@grep -h '^eco_route:' $(TOP_BUILD)/eco_route/eco_route_apply.log | tail -6

# Timing ECO on the routed database by flavour swaps, which need no new routing
$(TOP_BUILD)/eco.odb: $(TOP_STAMPS)/eco.hash
	@echo "pfe_top: timing ECO"
	mkdir -p $(TOP_BUILD)/eco
	for step in choose apply; do \
	  ECO_STEP=$$step ECO_WORK=$(abspath $(TOP_BUILD)/eco) ECO_ODB=$(abspath $(TOP_BUILD)/eco_route.odb) \
	  ECO_OUT=$(abspath $(TOP_RESULTS)/5_route.odb) ECO_SDC=$(abspath constraints/pfe_top.sdc) \
	  ECO_SLOW_LIBS="$(abspath $(ENGINE_LIB))" ECO_FAST_LIBS="$(abspath $(ENGINE_FAST_LIB))" \
	  openroad -exit -no_init -threads $(TOP_ECO_CORES) flow/common/eco.tcl > $(TOP_BUILD)/eco/eco_$$step.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/eco/eco_$$step.log; exit 1; }; \
	done
	cp $(TOP_RESULTS)/5_route.odb $@
	@grep -h '^eco:' $(TOP_BUILD)/eco/eco_choose.log $(TOP_BUILD)/eco/eco_apply.log

# Final ECO on the routed database, read at SS, TT and FF on the extracted
# wires: first the clock (the engines' clock pins together, early register
# groups and clock gates whose enable misses setup delayed, by RVT delay
# buffers or more stages, as far as the port window at FF allows), routed
# and extracted again; then setup sizing, enable and slew splits and hold
# buffers. Each step routes every net again but the clock nets it left alone.
ECO_FINAL_ENV = ECO_WORK=$(abspath $(TOP_BUILD)/eco_final) ECO_SDC=$(abspath constraints/pfe_top.sdc) \
  ECO_SLOW_LIBS="$(abspath $(ENGINE_LIB))" ECO_TYPICAL_LIBS="$(abspath $(ENGINE_TYPICAL_LIB))" \
  ECO_FAST_LIBS="$(abspath $(ENGINE_FAST_LIB))"
$(TOP_BUILD)/eco_final_clock.odb: $(TOP_STAMPS)/eco-final-clock.hash
	@echo "pfe_top: final clock ECO"
	mkdir -p $(TOP_BUILD)/eco_final
	for step in extract clock; do \
	  $(ECO_FINAL_ENV) ECO_STEP=$$step ECO_ODB=$(abspath $(TOP_BUILD)/eco.odb) ECO_SPEF=$(abspath $(TOP_BUILD)/eco_final/eco.spef) \
	  ECO_OUT=$(abspath $@) \
	  openroad -exit -no_init -threads $(TOP_ECO_CORES) flow/pfe_top/eco_final.tcl > $(TOP_BUILD)/eco_final/clock_$$step.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/eco_final/clock_$$step.log; exit 1; }; \
	done
	@grep -h '^eco_final:' $(TOP_BUILD)/eco_final/clock_clock.log | tail -8

$(TOP_BUILD)/eco_final.odb: $(TOP_STAMPS)/eco-final.hash
	@echo "pfe_top: final ECO"
	mkdir -p $(TOP_BUILD)/eco_final
	for step in extract fix; do \
	  $(ECO_FINAL_ENV) ECO_STEP=$$step ECO_ODB=$(abspath $(TOP_BUILD)/eco_final_clock.odb) \
	  ECO_SPEF=$(abspath $(TOP_BUILD)/eco_final/clock.spef) ECO_OUT=$(abspath $@) \
	  openroad -exit -no_init -threads $(TOP_ECO_CORES) flow/pfe_top/eco_final.tcl > $(TOP_BUILD)/eco_final/fix_$$step.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/eco_final/fix_$$step.log; exit 1; }; \
	done
	@grep -h '^eco_final:' $(TOP_BUILD)/eco_final/fix_fix.log | tail -8

# Flavour swaps on the final ECO's routed database, read at SS, TT and FF on
# its extracted wires, for the misses that its route left; no new routing
$(TOP_BUILD)/eco_swap.odb: $(TOP_STAMPS)/eco-swap.hash
	@echo "pfe_top: flavour swap ECO"
	mkdir -p $(TOP_BUILD)/eco_swap
	for step in extract swap; do \
	  $(ECO_FINAL_ENV) ECO_WORK=$(abspath $(TOP_BUILD)/eco_swap) ECO_STEP=$$step ECO_ODB=$(abspath $(TOP_BUILD)/eco_final.odb) \
	  ECO_SPEF=$(abspath $(TOP_BUILD)/eco_swap/final.spef) ECO_OUT=$(abspath $@) \
	  openroad -exit -no_init -threads $(TOP_ECO_CORES) flow/pfe_top/eco_swap.tcl > $(TOP_BUILD)/eco_swap/swap_$$step.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/eco_swap/swap_$$step.log; exit 1; }; \
	done
	@grep -h '^eco_swap:' $(TOP_BUILD)/eco_swap/swap_swap.log | tail -8

# Hold buffers on the paths that still miss after the swaps, with a route of
# their nets alone, on the swap stage's extracted wires (a swap keeps every
# wire, so no new extraction)
$(TOP_BUILD)/eco_patch.odb: $(TOP_STAMPS)/eco-patch.hash
	@echo "pfe_top: hold patch ECO"
	mkdir -p $(TOP_BUILD)/eco_patch
	$(ECO_FINAL_ENV) ECO_WORK=$(abspath $(TOP_BUILD)/eco_patch) ECO_ODB=$(abspath $(TOP_BUILD)/eco_swap.odb) \
	  ECO_SPEF=$(abspath $(TOP_BUILD)/eco_swap/final.spef) ECO_OUT=$(abspath $@) \
	  openroad -exit -no_init -threads $(TOP_ECO_CORES) flow/pfe_top/eco_patch.tcl > $(TOP_BUILD)/eco_patch/patch.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/eco_patch/patch.log; exit 1; }
	@grep -h '^eco_patch:' $(TOP_BUILD)/eco_patch/patch.log | tail -12

# Fill, extraction, final report and GDS with the engines merged in; the
# flavour swap stage may have placed SLVT cells, whose views join here
TOP_FINAL_VT = LVT RVT SLVT
$(TOP_BUILD)/final/6_final.odb: $(TOP_STAMPS)/final.hash
	@echo "pfe_top: final report and GDS"
	@test -f $(ENGINE_GDS) || { echo "pfe_top: engine GDS $(ENGINE_GDS) is missing"; exit 1; }
	cp $(TOP_BUILD)/eco_patch.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS_LAYOUT) clean_finish
	$(TOP_ORFS_LAYOUT) ASAP7_USE_VT="$(TOP_FINAL_VT)" do-final
	$(TOP_ORFS_LAYOUT) ASAP7_USE_VT="$(TOP_FINAL_VT)" do-gds
	mkdir -p $(@D)
	cp $(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc) $(@D)/
	@grep -h '^top_report:' $(TOP_LOGS)/6_report.log

# Layout picture of the routed top
$(TOP_BUILD)/routed.png: $(TOP_STAMPS)/routed-picture.hash
	@echo "pfe_top: routed picture"
	openroad -python -exit flow/pfe_top/picture.py $(TOP_BUILD)/final/6_final.odb $@ 2>&1 | grep '^picture:'

# Grid-only static drop on the bump sites
$(TOP_BUILD)/ir_grid/summary.txt: $(TOP_STAMPS)/ir-grid.hash
	@echo "pfe_top: grid-only IR drop"
	mkdir -p $(TOP_BUILD)/ir_grid
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/pfe_top/ir_grid.tcl) \
	  IR_GRID_ODB=$(abspath $(TOP_BUILD)/floorplan.odb) IR_GRID_OUT=$(abspath $(TOP_BUILD)/ir_grid)
	python3 flow/pfe_top/ir_map.py --run $(TOP_BUILD)/ir_grid --floorplan $(TOP_BUILD)/gen/floorplan.mk
	cat $@

# Layout picture of the placed top
$(TOP_BUILD)/placed.png: $(TOP_STAMPS)/picture.hash
	@echo "pfe_top: picture"
	openroad -python -exit flow/pfe_top/picture.py $(TOP_BUILD)/placed.odb $@ 2>&1 | grep '^picture:'

top-clean:
	rm -rf $(TOP_BUILD)

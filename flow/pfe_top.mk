# Top-level flow targets

TOP_BUILD := build/pfe_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_CORES := 4
ENGINE_LEF ?= build/pfe_engine/abstract/pfe_engine.lef
ENGINE_LIB ?= build/pfe_engine/abstract/pfe_engine_slow.lib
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

# Inputs of each stage, hashed by content
TOP_INPUTS.synth = $(sort $(wildcard rtl/top/*.sv rtl/common/*.sv)) constraints/pfe_top.sdc \
  flow/pfe_top/config.mk $(ENGINE_LEF) $(ENGINE_LIB) $(TOP_NETLIST)
TOP_INPUTS.floorplan = $(TOP_BUILD)/synth.v flow/pfe_top/floorplan.py flow/pfe_top/pdn.tcl flow/pfe_top/bumps.tcl \
  flow/common/scan_swap.tcl flow/pfe_top/config.mk constraints/pfe_top.sdc $(ENGINE_LEF) $(ENGINE_LIB)
TOP_INPUTS.place = $(TOP_BUILD)/floorplan.odb flow/pfe_top/config.mk constraints/pfe_top.sdc \
  flow/common/connect_supplies.tcl
TOP_INPUTS.ir-grid = $(TOP_BUILD)/floorplan.odb flow/pfe_top/ir_grid.tcl flow/pfe_top/ir_map.py
TOP_INPUTS.picture = $(TOP_BUILD)/placed.odb flow/pfe_top/picture.py

.PHONY: top-synth top-floorplan top-place top-ir-grid top-picture top-clean FORCE
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/placed.odb
top-ir-grid: $(TOP_BUILD)/ir_grid/summary.txt
top-picture: $(TOP_BUILD)/placed.png

# Rewrite a stage's stamp only when the hash of its inputs changes
$(TOP_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo "$(abspath $(ENGINE_LEF) $(ENGINE_LIB)) $(TOP_DONT_USE_SYNTH) $(TOP_DONT_USE)"; sha256sum $(TOP_INPUTS.$*) | cut -c1-64; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "pfe_top: $* inputs changed"; fi

$(TOP_STAMPS)/synth.hash: $(TOP_INPUTS.synth)
$(TOP_STAMPS)/floorplan.hash: $(TOP_INPUTS.floorplan)
$(TOP_STAMPS)/place.hash: $(TOP_INPUTS.place)
$(TOP_STAMPS)/ir-grid.hash: $(TOP_INPUTS.ir-grid)
$(TOP_STAMPS)/picture.hash: $(TOP_INPUTS.picture)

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

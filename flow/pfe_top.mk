# Top-level flow targets

TOP_BUILD := build/pfe_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_CORES := 4
ENGINE_LEF ?= build/pfe_engine/abstract/pfe_engine.lef
ENGINE_LIB ?= build/pfe_engine/abstract/pfe_engine_slow.lib
TOP_NETLIST ?=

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
  flow/pfe_top/config.mk constraints/pfe_top.sdc $(ENGINE_LEF) $(ENGINE_LIB)
TOP_INPUTS.place = $(TOP_BUILD)/floorplan.odb flow/pfe_top/config.mk constraints/pfe_top.sdc
TOP_INPUTS.ir-grid = $(TOP_BUILD)/floorplan.odb flow/pfe_top/ir_grid.tcl flow/pfe_top/ir_map.py

.PHONY: top-synth top-floorplan top-place top-ir-grid top-clean FORCE
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/placed.odb
top-ir-grid: $(TOP_BUILD)/ir_grid/summary.txt

# Rewrite a stage's stamp only when the hash of its inputs changes
$(TOP_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo "$(abspath $(ENGINE_LEF) $(ENGINE_LIB))"; sha256sum $(TOP_INPUTS.$*) | cut -c1-64; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "pfe_top: $* inputs changed"; fi

$(TOP_STAMPS)/synth.hash: $(TOP_INPUTS.synth)
$(TOP_STAMPS)/floorplan.hash: $(TOP_INPUTS.floorplan)
$(TOP_STAMPS)/place.hash: $(TOP_INPUTS.place)
$(TOP_STAMPS)/ir-grid.hash: $(TOP_INPUTS.ir-grid)

# Synthesis with the engine as a black box
$(TOP_BUILD)/synth.v: $(TOP_STAMPS)/synth.hash
	@echo "pfe_top: synthesis"
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# Floorplan, pins and power grid
$(TOP_BUILD)/floorplan.odb: $(TOP_STAMPS)/floorplan.hash
	@echo "pfe_top: floorplan"
	python3 flow/pfe_top/floorplan.py --engine-lef $(ENGINE_LEF) --out $(TOP_BUILD)/gen
	$(TOP_ORFS) do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# Placement through detailed placement
$(TOP_BUILD)/placed.odb: $(TOP_STAMPS)/place.hash
	@echo "pfe_top: placement"
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.odb $@

# Grid-only static drop on the bump sites
$(TOP_BUILD)/ir_grid/summary.txt: $(TOP_STAMPS)/ir-grid.hash
	@echo "pfe_top: grid-only IR drop"
	mkdir -p $(TOP_BUILD)/ir_grid
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/pfe_top/ir_grid.tcl) \
	  IR_GRID_ODB=$(abspath $(TOP_BUILD)/floorplan.odb) IR_GRID_OUT=$(abspath $(TOP_BUILD)/ir_grid)
	python3 flow/pfe_top/ir_map.py --run $(TOP_BUILD)/ir_grid --floorplan $(TOP_BUILD)/gen/floorplan.mk
	cat $@

top-clean:
	rm -rf $(TOP_BUILD)

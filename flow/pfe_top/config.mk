# Emmonsite-PFE top level

export PLATFORM = asap7
export DESIGN_NAME = pfe_top
export DESIGN_NICKNAME = pfe_top

TOP_FLOW = $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT = $(abspath $(TOP_FLOW)/../..)
TOP_BUILD ?= $(PROJECT)/build/pfe_top
ENGINE_LEF ?= $(PROJECT)/build/pfe_engine/abstract/pfe_engine.lef
ENGINE_LIB ?= $(PROJECT)/build/pfe_engine/abstract/pfe_engine_slow.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) $(sort $(wildcard $(PROJECT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT)/constraints/pfe_top.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDITIONAL_LEFS = $(ENGINE_LEF)
export ADDITIONAL_LIBS = $(ENGINE_LIB)
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan: die, engine slots and pins come from floorplan.py
-include $(TOP_BUILD)/gen/floorplan.mk
export MACRO_PLACEMENT_TCL = $(TOP_BUILD)/gen/macros.tcl
export IO_CONSTRAINTS = $(TOP_BUILD)/gen/pins.tcl
export IO_PLACER_V = M5 M7
export IO_PLACER_H = M4 M6
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Scan: every flop is swapped for its scan twin in the floorplan
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_swap.tcl

# Power grid and bumps
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/bumps.tcl

# Placement
export PLACE_DENSITY = 0.45
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/common/connect_supplies.tcl
export GPL_ROUTABILITY_DRIVEN = 0

# Stitch scan chains
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl

# Routing: M8 and M9 carry only power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

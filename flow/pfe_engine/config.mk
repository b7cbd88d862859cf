# Engine partition flow settings

export DESIGN_NAME = pfe_engine
export DESIGN_NICKNAME = pfe_engine
export PLATFORM = asap7

ENGINE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ENGINE_FLOW := $(ENGINE_ROOT)/flow/pfe_engine
ENGINE_FLOORPLAN ?= $(WORK_HOME)/floorplan
ENGINE_FILES ?= $(ENGINE_ROOT)/rtl/engine/files.txt
ENGINE_RAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
ENGINE_RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Sources and constraints
export VERILOG_FILES = $(addprefix $(ENGINE_ROOT)/,$(shell grep -v '^\s*\(#\|$$\)' $(ENGINE_FILES)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ENGINE_ROOT)/constraints/pfe_engine.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SCAN_EN_FREE = 1

# Macros
export ADDITIONAL_LEFS = $(ENGINE_RAM_LEFS)
export ADDITIONAL_LIBS = $(ENGINE_RAM_LIBS)

# Corners
# Synthesis maps at the slow corner. Repair sees the slow and the fast corner,
# with the macros' typical view in both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_RAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_RAM_LIBS)

# Synthesis
# LVT comes first, so it gives the flops and the clock buffers. The stock
# adder map and the early ABC pass are left out because they make slower logic.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# The outline, the macro places and the pins come from floorplan.py, which
# the make targets run on the synthesized netlist.
-include $(ENGINE_FLOORPLAN)/outline.mk
export FOOTPRINT_TCL = $(ENGINE_FLOORPLAN)/placement.tcl
export POST_FLOORPLAN_TCL = $(ENGINE_ROOT)/flow/common/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl

# Routing layers
# M6 is the top signal layer of the engine. The top's buses use M7 and the
# reserved M6 bands.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(ENGINE_ROOT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ENGINE_ROOT)/flow/common/connect_supplies.tcl

# Reports
export SKIP_REPORT_METRICS = 1

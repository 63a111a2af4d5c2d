export DESIGN_NAME = sucrose_mfnr
export DESIGN_NICKNAME = sucrose_mfnr
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PROJECT_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export PROJECT_SDC = $(PROJECT_DIR)/constraints/sucrose_mfnr_func.sdc

export NUM_CORES ?= 8
export OR_SEED = 7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_SCRIPTS)/outline.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(PROJECT_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(PROJECT_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_SCRIPTS)/pins.tcl
export PLACE_DENSITY_LB_ADDON = 0.10

# clock tree
# Port budgets follow the built tree, so the constraints are read again in the hook before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

export DESIGN_NAME = sucrose_mfnr
export DESIGN_NICKNAME = sucrose_mfnr
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PROJECT_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export PROJECT_FUNC_SDC = $(PROJECT_DIR)/constraints/sucrose_mfnr_func.sdc
export PROJECT_SDC = $(PROJECT_DIR)/constraints/sucrose_mfnr_flow.sdc

export NUM_CORES ?= 8
export OR_SEED = 7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
# RVT is named first, so flops, clock buffers and hold buffers are RVT, which keeps the RVT share up.
export ASAP7_USE_VT = RVT LVT SLVT
# The stock adder map (FAx1, HAxp5) is slow at this size, so adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
# The reciprocal seed table (4,352 bits) is a constant table that maps to logic, not a memory.
export SYNTH_MEMORY_MAX_BITS = 8192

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
# Plain flops are swapped for scan flops once the netlist is in the database, ahead of the grid and placement.
export POST_FLOORPLAN_TCL = $(PROJECT_SCRIPTS)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# The chains are stitched by location after the first global placement, so that the final placement sees them.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_SCRIPTS)/pins.tcl
export PLACE_DENSITY_LB_ADDON = 0.10

# clock tree, routing and finishing
include $(PROJECT_DIR)/flow/backend.mk
include $(PROJECT_DIR)/flow/route.mk

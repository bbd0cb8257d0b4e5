# bpu flow settings

export PLATFORM = asap7
export DESIGN_NAME = bpu
export DESIGN_NICKNAME = bpu

# Design sources
export BPU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BPU_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(BPU_ROOT)/design.json'))['files']))")
export VERILOG_FILES = $(addprefix $(BPU_ROOT)/,$(BPU_FILES))
export SDC_FILE = $(BPU_ROOT)/flow/sdc/func.sdc
export BPU_SDC_DIR = $(BPU_ROOT)/flow/sdc

# Macro views without internal power, made by scripts/strip_macro_power.py
export BPU_MACRO_LIBS = $(WORK_HOME)/macro_lib/fakeram_256x64.lib $(WORK_HOME)/macro_lib/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(BPU_MACRO_LIBS)

# Corners for repair: slow and fast, macros in both
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BPU_MACRO_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BPU_MACRO_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1066.7

# Floorplan: core 4:1 of 313 rows, 52 to 53 % utilization of cells, taps and
# macros at release 1.0's cell area with the spare cells
export DIE_AREA = 0 0 $(BPU_DIE_WIDTH) $(BPU_DIE_HEIGHT)
export CORE_AREA = $(BPU_CORE_MARGIN) $(BPU_CORE_MARGIN) $(BPU_CORE_EAST) $(BPU_CORE_NORTH)
BPU_CORE_MARGIN = 1.08
BPU_CORE_WIDTH = 344.52
BPU_CORE_HEIGHT = 84.51
BPU_CORE_EAST := $(shell echo "$(BPU_CORE_MARGIN) + $(BPU_CORE_WIDTH)" | bc)
BPU_CORE_NORTH := $(shell echo "$(BPU_CORE_MARGIN) + $(BPU_CORE_HEIGHT)" | bc)
BPU_DIE_WIDTH := $(shell echo "2 * $(BPU_CORE_MARGIN) + $(BPU_CORE_WIDTH)" | bc)
BPU_DIE_HEIGHT := $(shell echo "2 * $(BPU_CORE_MARGIN) + $(BPU_CORE_HEIGHT)" | bc)
export FOOTPRINT_TCL = $(BPU_ROOT)/flow/pins.tcl
export BPU_SCAN_CHAINS = 12
export MACRO_PLACEMENT_TCL = $(BPU_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 1 1
export BPU_CENTRE_GAP = 30.0
export BPU_PAIR_CHANNEL = 10.8
export BPU_SINGLE_CHANNEL = 8.1
export BPU_BACK_GAP = 1.08
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(BPU_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(BPU_ROOT)/flow/pdn_check.tcl
export POST_FLOORPLAN_TCL = $(BPU_ROOT)/flow/scan_swap.tcl
export MAX_ROUTING_LAYER = M7

# Repair margins for every stage. Routed setup read 24 ps worse than the
# global route's estimate, and routed slew on long nets 14 % over the estimate.
export SETUP_SLACK_MARGIN = 30
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Placement
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL = $(BPU_ROOT)/flow/post_global_place.tcl
export BPU_SCAN_ORDER = $(RESULTS_DIR)/scan_chains.txt

# Clock tree and repair after it
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BPU_ROOT)/flow/cts_setup.tcl
export POST_CTS_TCL = $(BPU_ROOT)/flow/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10

# Inputs' hold paths read 23 ps worse at sign-off than at the tree's repair,
# where the port budget's reference register was chosen on estimated wires
export BPU_INPUT_HOLD_MARGIN = 25

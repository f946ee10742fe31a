# psr_top: top level with four hardened psr_channel partitions
PSR_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/../..)
PSR_TOP_DIR := $(PSR_ROOT)/flow/psr_top

export DESIGN_NAME = psr_top
export DESIGN_NICKNAME = psr_top
export PLATFORM = asap7
export NUM_CORES = 4

# sources
include $(PSR_TOP_DIR)/sources.mk
export VERILOG_FILES = $(PSR_TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PSR_ROOT)/constraints/psr_top_func.sdc
export PSR_CONSTRAINTS = $(PSR_ROOT)/constraints

# SRAMs have a typical view only, used at both corners
PSR_SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
PSR_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

export ADDITIONAL_LEFS = $(PSR_CHANNEL_LEF) $(PSR_SRAM_LEFS)
export ADDITIONAL_LIBS = $(PSR_CHANNEL_SLOW_LIB) $(PSR_SRAM_LIBS)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(PSR_TOP_DIR)/synth.tcl
export PSR_CLOCK_GATE_MIN_FLOPS = 8
export SYNTH_MEMORY_MAX_BITS = 65536

# timing corners for the flow
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PSR_CHANNEL_SLOW_LIB) $(PSR_SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PSR_CHANNEL_FAST_LIB) $(PSR_SRAM_LIBS)
export PRE_FINAL_REPORT_TCL = $(PSR_TOP_DIR)/set_rc.tcl

# floorplan
# The die is derived from the partition's side in die.tcl.
export PRE_FLOORPLAN_TCL = $(PSR_TOP_DIR)/die.tcl
export POST_FLOORPLAN_TCL = $(PSR_TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PSR_TOP_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PSR_TOP_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export SETUP_SLACK_MARGIN = 0
export PRE_DETAIL_PLACE_TCL = $(PSR_TOP_DIR)/place_repair.tcl

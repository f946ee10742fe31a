# Channel partition, ORFS settings by stage
export PSR_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export PSR_FLOW := $(PSR_ROOT)/flow

export DESIGN_NAME = psr_channel
export DESIGN_NICKNAME = psr_channel
export PLATFORM = asap7

# sources, in the order of the design description
export VERILOG_FILES = $(addprefix $(PSR_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PSR_ROOT)/designs/psr_channel.json))
export SDC_FILE = $(PSR_ROOT)/constraints/psr_channel_func.sdc
export PSR_SCAN_EN_FREE = 1
export SYNTH_HDL_FRONTEND = slang

# SRAM macro; its Liberty is typical only and serves both corners
PSR_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PSR_SRAM_LIB)

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = ss ff
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PSR_SRAM_LIB)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PSR_SRAM_LIB)
export TT_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PSR_SRAM_LIB)

# synthesis
export SYNTH_SCRIPT = $(PSR_FLOW)/common/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export CLOCK_GATE_CELL_AND_PORTS = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export CLOCK_GATE_TEST_PORT = SE
export CLOCK_GATE_MIN_FLOPS = 4

# floorplan: side of the square outline in um, and the core's inset
export PSR_CHANNEL_SIDE ?= 117
export PSR_CORE_INSET = 1.08
export DIE_AREA = 0 0 $(PSR_CHANNEL_SIDE) $(PSR_CHANNEL_SIDE)
export CORE_AREA = $(PSR_CORE_INSET) $(PSR_CORE_INSET) $(shell python3 -c 'print(round($(PSR_CHANNEL_SIDE) - $(PSR_CORE_INSET), 3))') $(shell python3 -c 'print(round($(PSR_CHANNEL_SIDE) - $(PSR_CORE_INSET), 3))')
export PRE_FLOORPLAN_TCL = $(PSR_FLOW)/psr_channel/netlist.tcl
export FOOTPRINT_TCL = $(PSR_FLOW)/psr_channel/pins.tcl
export MACRO_PLACEMENT_TCL = $(PSR_FLOW)/psr_channel/macros.tcl
export PSR_SRAM_CHANNEL = 12
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PSR_FLOW)/psr_channel/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# placement, with the scan chains stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(PSR_FLOW)/psr_channel/scan.tcl
export PLACE_DENSITY = 0.55
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

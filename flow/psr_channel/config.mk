# Channel partition, ORFS settings by stage
export PSR_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export PSR_FLOW := $(PSR_ROOT)/flow

export DESIGN_NAME = psr_channel
export DESIGN_NICKNAME = psr_channel
export PLATFORM = asap7

# sources, in the order of the design description
export VERILOG_FILES := $(addprefix $(PSR_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PSR_ROOT)/designs/psr_channel.json))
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
export CORE_AREA := $(PSR_CORE_INSET) $(PSR_CORE_INSET) $(shell python3 -c 'print(round($(PSR_CHANNEL_SIDE) - $(PSR_CORE_INSET), 3))') $(shell python3 -c 'print(round($(PSR_CHANNEL_SIDE) - $(PSR_CORE_INSET), 3))')
export PRE_FLOORPLAN_TCL = $(PSR_FLOW)/psr_channel/netlist.tcl
export FOOTPRINT_TCL = $(PSR_FLOW)/psr_channel/pins.tcl
export MACRO_PLACEMENT_TCL = $(PSR_FLOW)/psr_channel/macros.tcl
export PSR_SRAM_CHANNEL = 12
# partial placement blockage over that channel, in percent
export PSR_SRAM_CHANNEL_DENSITY = 50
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

# clock tree
# Estimates take the clock wire on M5, where the tree is routed (M4 and M5), in place of the
# platform's 51 ohm/um.
export LAYER_PARASITICS_FILE = $(PSR_FLOW)/psr_channel/wire_rc.tcl

# One strong LVT buffer through the tree keeps the levels few, for the 300 ps budget from the
# clk pin to the registers at SS and for the tree's share of OCV.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Clock slew target: 40 ps at any clock pin at SS before routing, so that the routed tree
# stays well inside the 60 ps TT limit. Leaves of 30 pins over 30 um gave 98 ps at SS on
# the placed partition and 60.8 ps at TT once routed; 20 pins over 20 um gave 35 ps. Levels
# are balanced between gated and free branches, which took the placed skew from 60 to 47 ps.
# CTS_ARGS replaces the stock arguments, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_size 20 -sink_clustering_max_diameter 20 -balance_levels

export PRE_CTS_TCL = $(PSR_FLOW)/psr_channel/pre_cts.tcl
export POST_CTS_TCL = $(PSR_FLOW)/psr_channel/post_cts.tcl
export PSR_SDC_FILE = $(SDC_FILE)
export PSR_SRAM_CLOCK_LEAD = 40
export PSR_SRAM_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
# a tree buffer further than this (um) outside the box of its loads moves to their centroid
export PSR_CLOCK_BUFFER_REACH = 5
# the scan outputs get the port buffer that the other outputs have
export PSR_SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L

# Repair after the tree is done in the hook, once the SDC has been read on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# The hold margin covers part of the gap between estimated and extracted parasitics, and the
# 4 to 6 ps by which hold inside a block reads worse in flat timing than alone. The first routed
# run, at a margin of 5 ps, missed FF hold by 3.4 ps on 14 scan inputs. The link and scan inputs'
# window in the constraints (720 ps max, -10 ps min) leaves 280 ps at SS from such a port to its
# first register; every picosecond of padding added for hold at FF costs about 2.6 at SS in that
# room, so the margin stays small.
export HOLD_SLACK_MARGIN = 12
# The first routed run missed SS setup by 3.6 ps on four cfg_wdata inputs.
export SETUP_SLACK_MARGIN = 5
# It also had 17 pins over the 320 ps slew limit at SS once extracted; repair_design keeps
# 20% below the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# finishing
# Cells with more than 100 ps of setup slack leave SLVT until 22% of the cells remain in it,
# three points inside the 25% limit.
# ECO on the routed partition
# Its slack on extracted wires matched sign-off's to 0.1 ps on the first routed run, so its
# margins are small: hold keeps the 4 to 6 ps by which flat timing reads a block's hold worse,
# setup a few ps. The flow's margins above would pad 1,900 endpoints on the routed database.
export PSR_ECO_SETUP_MARGIN = 3
# A register more than 20 um from its leaf buffer gets a buffer of its own (flow/common/tree.tcl):
# 18 registers of run c6, among them the one at 26 um with 83.1 ps of clock-pin slew at TT.
export PSR_CLOCK_PIN_REACH = 20
export PSR_CLOCK_PIN_BUFFER = BUFx4f_ASAP7_75t_L
# Run c8 (link input hold budget -10 ps) read +5.3 ps of FF hold before its ECO and -2.1 ps
# after the ECO's route, on a scan path whose capture register the ECO had given a clock
# buffer of its own (u_normalize/g_divider[0].remainder[3]); with 73 ps of SS setup to spare
# the ECO's hold margin is 12 ps.
export PSR_ECO_HOLD_MARGIN = 12

export PRE_FINAL_REPORT_TCL = $(PSR_FLOW)/psr_channel/final.tcl
export PSR_SLVT_SHARE = 22
export PSR_VT_SWAP_SLACK = 100

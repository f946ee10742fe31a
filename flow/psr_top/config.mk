# psr_top: top level with four hardened psr_channel partitions
export PSR_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/../..)
PSR_TOP_DIR := $(PSR_ROOT)/flow/psr_top

export DESIGN_NAME = psr_top
export DESIGN_NICKNAME = psr_top
export PLATFORM = asap7
export NUM_CORES = 12

# sources
include $(PSR_TOP_DIR)/sources.mk
export VERILOG_FILES = $(PSR_TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PSR_ROOT)/constraints/psr_top_func.sdc
export PSR_CONSTRAINTS = $(PSR_ROOT)/constraints
# scan_en stays free in the flow, so that it gets a buffer tree and the shift paths get hold repair
export PSR_SCAN_EN_FREE = 1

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
export PRE_FINAL_REPORT_TCL = $(PSR_TOP_DIR)/final.tcl

# floorplan
# Scan flops are swapped in first, then the die is derived from the partition's side.
export PRE_FLOORPLAN_TCL = $(PSR_TOP_DIR)/netlist.tcl
export POST_FLOORPLAN_TCL = $(PSR_TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PSR_TOP_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(PSR_TOP_DIR)/clock_sites.tcl
export PDN_TCL = $(PSR_TOP_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export SETUP_SLACK_MARGIN = 0
export POST_GLOBAL_PLACE_TCL = $(PSR_TOP_DIR)/scan.tcl
export PRE_DETAIL_PLACE_TCL = $(PSR_TOP_DIR)/place_repair.tcl

# clock tree
# The stock builder clocks the top's registers. The H-tree, the SRAM clocks, the
# branch balance and the timing repair follow in the post-tree hook, which reads
# the constraints again once the tree exists.
export PRE_CTS_TCL = $(PSR_TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(PSR_TOP_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PSR_TOP_SDC = $(SDC_FILE)
# Clock gates stand among their registers. Clones of the gates whose registers
# spread over more than 50 um, one for each 40 um, took the stock tree 37 ps later
# at both ends on run t7's placement (83 clones, registers 556 to 659 ps at SS
# against 518 to 622 ps), so the spread that would call for a clone is set beyond
# the die.
export PSR_GATE_SPREAD = 1000
export PSR_GATE_CLUSTER = 40
# Roots whose registers come more than 8 ps before the target get pad buffers.
# The target is the partitions' port registers or, if later, the given quantile
# of the top's register arrivals, since the latest roots cannot be made earlier.
export PSR_PLAN_TOLERANCE = 8
export PSR_PLAN_QUANTILE = 0.6
# Hold repair in one-corner sessions after the tree and on the global routes
# (flow/psr_top/hold.tcl): HOLD_SLACK_MARGIN at FF, this at SS, and a cap on the
# buffers of each session in percent of the instances.
export PSR_HOLD_MARGIN_SLOW = 5
# Hold margin of the session on global routes that repairs both corners at once in
# the hold view. With 8 ps, run t9's global routes read no worse than +7.1 ps at FF
# in the sign-off view, and the routed run -10.7 ps on the scan path out of
# u_clock_reset.core_stage_n, whose capture leaf drives a long wire (50 ps).
export PSR_HOLD_MARGIN_VIEW = 16
export PSR_HOLD_BUFFER_PERCENT = 10
export PSR_CHANNEL_SLOW_LIB
# Run t11's FF session left +10.4 ps on global routes and sign-off read -0.6 ps at
# FF on s_axi_araddr[5] after the detailed route; run t13's left +14.1 ps on
# u_trend.accumulator[154] and sign-off read -1.1 ps there. The FF margin is 20 ps.
export HOLD_SLACK_MARGIN = 20
# Partition sample pins whose driver stands farther than this (um) get a repeater
# of their own beside the pin at placement (flow/psr_top/place_repair.tcl).
export PSR_SAMPLE_REPEATER_REACH = 30
export PSR_SAMPLE_REPEATER = BUFx4f_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M6

# layout
# The fakerams have no layout in the platform. The partition's GDS is merged once
# its routed run exists.
PSR_CHANNEL_GDS = $(PSR_ROOT)/build/psr_channel/results/asap7/psr_channel/base/6_final.gds
ifneq ($(wildcard $(PSR_CHANNEL_GDS)),)
export ADDITIONAL_GDS = $(PSR_CHANNEL_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
else
export GDS_ALLOW_EMPTY = fakeram.*|psr_channel
endif

# routing
# The first pass routes without the repair on global routes, which repeats the
# post-tree hold repair without its cap.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(PSR_TOP_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PSR_TOP_DIR)/route_timing.tcl
export SKIP_REPORT_METRICS = 1
# ECO on the routed top (flow/psr_top/eco.tcl): the margins of the repair on
# global routes (flow/psr_top/route_timing.tcl)
export PSR_ECO_SLEW_MARGIN = 20
export PSR_ECO_CAP_MARGIN = 10
# Slew margin of the repair in the last session on global routes (flow/psr_top/hold.tcl):
# run t14's routed slews were 1.5 to 1.6 times this stage's estimate on the nets that missed.
export PSR_GRT_LAST_SLEW_MARGIN = 40
# and of its passes on the routes of what it changed, where the estimate follows sign-off
export PSR_GRT_ROUTED_SLEW_MARGIN = 10

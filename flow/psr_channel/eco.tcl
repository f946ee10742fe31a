# Channel partition: ECO on the routed database (5_route.odb, rewritten in place)
# The last misses of the routed partition are repaired on extracted parasitics: port buffers
# on scan outputs that lack one, registers off the tree's upper nets, a buffer beside each register far from
# its leaf, slew and capacitance with the flow's margins, then setup and
# hold, and pads on the hold misses that the repair leaves. Only new and resized cells move; the
# signal nets are then routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PSR_FLOW)/common/eco.tcl
source $::env(PSR_FLOW)/common/dft.tcl
source $::env(PSR_FLOW)/common/tree.tcl
set_propagated_clock [all_clocks]

eco_extract $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_report "before the ECO"
set nets [eco_net_signatures]
set masters [eco_masters]

# A clean route is left as it is.
if { [eco_clean $::env(PSR_ECO_HOLD_MARGIN)] && [llength [bare_scan_outputs scan_out]] == 0
     && [llength [tree_mixed_sinks]] == 0 && [far_clock_pins $::env(PSR_CLOCK_PIN_REACH)] == 0 } {
  utl::info FLW 9036 "Nothing to repair: 5_route.odb is kept as routed."
  exit
}

remove_fillers
move_mixed_sinks_to_leaves
buffer_far_clock_pins $::env(PSR_CLOCK_PIN_REACH) $::env(PSR_CLOCK_PIN_BUFFER)
buffer_scan_outputs scan_out $::env(PSR_SCAN_OUT_BUFFER)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(PSR_ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(PSR_ECO_HOLD_MARGIN)
# Endpoints that the repair leaves under the hold margin at FF get BUFx2 pads, while SS setup keeps
# 10 ps (flow/common/eco.tcl). On c11's routed database with its ECO's extraction, 20 pads took FF hold
# from -0.6 ps to +12.0 ps by the session's own reading, and SS setup from 18.7 to 6.2 ps without the
# 10 ps floor.
pad_hold_misses ff $::env(PSR_ECO_HOLD_MARGIN) 10 BUFx2_ASAP7_75t_R 4
eco_legalize $masters
eco_route $nets $::env(REPORTS_DIR)/5_4_eco_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# the result on fresh extraction
eco_extract $::env(RESULTS_DIR)/5_4_eco_after.spef
eco_report "after the ECO"

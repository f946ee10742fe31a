# psr_top timing repair with one corner loaded (CORNERS names it)
# With both corners in one session, OpenSTA gives the generated axi_clk one
# corner's latency up to its gate at both, so hold on axi_clk paths read up to
# 200 ps wrong there, and run t7 left them out of the flow (234 hold misses at
# SS and 919 at FF in sign-off). Here each corner is timed alone, as sign-off
# times it: the fast session repairs hold, the slow one setup and then hold.
# PSR_HOLD_STAGE is cts (4_cts.odb, placement parasitics) or grt (5_1_grt.odb,
# global routes again, then an incremental route of what moved).
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PSR_HOLD_STAGE)
set database [expr {$stage eq "cts" ? "4_cts" : "5_1_grt"}]
load_design $database.odb $database.sdc
set corner $::env(CORNERS)

set ::clock_tree_built 1
read_sdc $::env(PSR_TOP_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6

# The routes are made again as the flow's global route stage makes them. Run t8's
# sessions called global_route alone, without pin access and with the default
# congestion iterations, and read -769 ps of setup at SS where the stage had read
# -201 ps on the same database.
if {$stage eq "grt"} {
  source $::env(PSR_ROOT)/flow/psr_top/route_layers.tcl
  pin_access
  global_route {*}[expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : "-congestion_iterations 30"}]
  set parasitics -global_routing
} else {
  set parasitics -placement
}
estimate_parasitics $parasitics

proc report_corner {label} {
  utl::info FLW 877 [format "%s, %s alone: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $label $::corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}
report_corner "before"

if {$stage eq "grt"} {
  global_route -start_incremental
}
if {$corner eq "slow"} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
}
set margin [expr {$corner eq "slow" ? $::env(PSR_HOLD_MARGIN_SLOW) : $::env(HOLD_SLACK_MARGIN)}]
if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(PSR_HOLD_BUFFER_PERCENT)} message]} {
  utl::warn FLW 878 "hold repair at $corner stopped: $message"
}
detailed_placement
check_placement -verbose
if {$stage eq "grt"} {
  global_route -end_incremental
}
estimate_parasitics $parasitics
report_corner "after"

orfs_write_db $::env(RESULTS_DIR)/$database.odb

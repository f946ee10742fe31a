# Repair on the global routes
# The stock repair at this stage is off (SKIP_INCREMENTAL_REPAIR), since it would repeat the
# post-tree hold repair without its cap. Setup is repaired here on global-route parasitics, and
# the moved cells' nets are routed again; hold follows in one-corner sessions (flow/psr_top/hold.tcl).
# Slew and capacitance are repaired first: without it the first routed top had 63 pins over
# the 320 ps slew limit at SS. With a 20% margin run t9 still had one pin at 336 ps
# after detailed routing, at least 31% over its estimate on global routes, so the margin is 30%.
proc report_route_slack {label} {
  foreach corner {slow fast} {
    utl::info FLW 871 [format "%s, %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
      $label $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

estimate_parasitics -global_routing
report_route_slack "global route"

global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 10
# Buffer removal is off on global routes: in run t14 it took u_ch3/scan_in[3] from -45 to -366 ps
# and back several times, and the incremental router then stopped on an edge usage of 65534 (GRT-0228).
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_route_slack "after repair on global routes"

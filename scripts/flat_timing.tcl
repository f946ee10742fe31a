# Setup and hold across both levels, flat, in one mode at one corner

source [file join [file dirname [info script]] measure_load.tcl]

measure_run "flat timing" {
  set corner [measure_corner]
  set mode [measure_setting MEASURE_MODE]
  measure_load_flat $corner
  set report_folder [measure_setting MEASURE_REPORTS]
  file mkdir $report_folder

  # The top's SDC serves the flat design as it stands: its clk reaches the partitions' clk pins,
  # and the partition's own SDC adds nothing inside beyond that clock. Each mode takes a session
  # of its own, because the port budgets' reference pins are measured over every loaded mode,
  # and axi_clk exists in func alone.
  measure_constrain psr_top $mode
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  foreach check {setup hold} delay {max min} {
    set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
      error "no $check path was timed"
    }
    set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
    set endpoint [get_full_name [[lindex $worst 0] pin]]

    set tns 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [sta::time_sta_ui [$path_end slack]]}]
      incr failing
    }

    set report [file join $report_folder flat_${mode}_[string tolower $corner]_$check.rpt]
    report_checks -path_delay $delay -group_path_count 10 -sort_by_slack \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 2 > $report
    measure_file $report

    measure_result "flat $mode $corner $check WNS" $wns 0 min ps $endpoint
    measure_result "flat $mode $corner $check TNS" $tns 0 min ps "$failing endpoints"
  }
}

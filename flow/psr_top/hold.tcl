# psr_top timing repair with one corner loaded (CORNERS names it), or hold repair
# with both corners in the hold view (CORNERS names both)
# With both corners in one session, OpenSTA gives the generated axi_clk one
# corner's latency up to its gate at both, so hold on axi_clk paths read up to
# 200 ps wrong there, and run t7 left them out of the flow (234 hold misses at
# SS and 919 at FF in sign-off). Here each corner is timed alone, as sign-off
# times it: the fast session repairs hold, the slow one setup and then hold.
# On global routes the fast session alone cost setup: in run t9 its 494 hold
# buffers, placed without the slow corner's setup in view, took SS setup from
# -32.2 ps to -142.6 ps (the trend accumulators and histogram offsets), and the
# slow session after it stopped in the global router (GRT-0228, an edge usage of
# 65534). There the first session repairs hold at both corners at once in the
# hold view of the functional constraints (PSR_HOLD_VIEW: clk alone, propagated
# through the AXI clock gate with each corner's own delays), with setup at SS in
# view. Between registers each hold check there is the one that sign-off makes
# with axi_clk. The AXI ports' budgets refer to clk's mean arrival in that view
# (on t9's global routes a register clocked 86 ps before the AXI slave's, so five
# s_axi_araddr inputs read -32.5 ps of hold at SS there and none missed in the
# sign-off view), and setup on axi_clk
# paths is timed at 1 ns; the sessions of one corner follow it in the sign-off
# view and settle both.
# The functional sessions cannot see the test modes, where the AXI flops run on clk
# through the open gate: run t9 met hold there in the functional views and missed
# by 10.3 ps at SS on s_axi_araddr in shift and capture. Two sessions of one corner
# each (PSR_HOLD_MODE=test) repair hold in flow/psr_top/hold_test.sdc, where both
# test modes are timed at once. In run t11 one session held both corners, and the
# AXI ports' budgets, which refer to the mean register arrival, then took one
# corner's arrival at both: it left +23.9 ps at SS where sign-off read -21.0 ps
# on s_axi_araddr[5] in shift and capture.
# PSR_HOLD_STAGE is cts (4_cts.odb, placement parasitics) or grt (5_1_grt.odb,
# the stage's global routes, then an incremental route of what moved).
source $::env(SCRIPTS_DIR)/load.tcl

# The partition's min views (scripts/psr_channel_model.tcl) serve each corner's min
# analysis: their clock-to-output arcs give the earliest change that the partition's
# min budgets allow, where the views the stages read give one table for max and min
# (at SS the latest path, 150 to 280 ps later on c12). OpenSTA takes a -min library into a
# corner only when it is read before the design is linked, so this session loads the
# design itself, as load_design does, with the min views read between the libraries
# and the database.
proc load_with_min_views {design_file sdc_file} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  foreach corner $::env(CORNERS) {
    set view $::env(PSR_CHANNEL_MIN_[string toupper $corner]_LIB)
    if {![file exists $view]} {
      utl::error FLW 895 "no partition min view for the $corner corner: $view"
    }
    log_cmd read_liberty -corner $corner -min $view
  }
  log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/$design_file
  log_cmd read_sdc $::env(RESULTS_DIR)/$sdc_file
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    log_cmd source $::env(PLATFORM_DIR)/derate.tcl
  }
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    log_cmd source $::env(LAYER_PARASITICS_FILE)
  } else {
    log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
  }
}

set stage $::env(PSR_HOLD_STAGE)
set database [expr {$stage eq "cts" ? "4_cts" : "5_1_grt"}]
set corners $::env(CORNERS)
set hold_view [expr {[llength $corners] > 1}]
set test_view [expr {[info exists ::env(PSR_HOLD_MODE)] && $::env(PSR_HOLD_MODE) eq "test"}]
if {$test_view} {
  close [open $::env(RESULTS_DIR)/hold_view_empty.sdc w]
  load_with_min_views $database.odb hold_view_empty.sdc
} elseif {$hold_view} {
  # The stage's SDC holds axi_clk, and OpenSTA cannot delete a generated clock
  # once port delays refer to it, so the session starts from no constraints.
  set ::env(PSR_HOLD_VIEW) 1
  close [open $::env(RESULTS_DIR)/hold_view_empty.sdc w]
  load_with_min_views $database.odb hold_view_empty.sdc
} else {
  load_with_min_views $database.odb $database.sdc
}
set corner [join $corners " and "]

set ::clock_tree_built 1
if {$test_view} {
  read_sdc $::env(PSR_ROOT)/flow/psr_top/hold_test.sdc
} else {
  read_sdc $::env(PSR_TOP_SDC)
}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6

# The min views' clock-to-output arcs are the budget's bound, not a delay, so the
# constraints' early derate (0.95) is taken off them here; on the plain views that
# sign-off reads it stays. Without this the repair would hold the top some 14 ps
# inside the budget at SS.
set partitions [get_cells -quiet -filter "ref_name == psr_channel" *]
if {![llength $partitions]} {
  utl::error FLW 896 "no psr_channel instance found for the min views' derate"
}
set_timing_derate -early -cell_delay 1.0 $partitions

# On global routes the session times the stage's own routes, which the database
# keeps as guides: estimate_parasitics reads them, and the incremental route
# below re-routes only what repair moved. Run t8's sessions called global_route
# again and read -769 ps of setup at SS where the stage had read -201 ps; run t9's
# sessions routed the repaired database again with pin access and the stage's
# arguments and stopped on congestion (GRT-0116). On t9's database this reading
# gave -34.7 ps at SS, where the stage had read -35.9 ps with both corners.
if {$stage eq "grt"} {
  source $::env(PSR_ROOT)/flow/psr_top/route_layers.tcl
  set parasitics -global_routing
} else {
  set parasitics -placement
}
estimate_parasitics $parasitics

proc report_corner {label} {
  foreach one $::corners {
    utl::info FLW 877 [format "%s, %s%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
      $label $one [expr {$::test_view ? " in the test view" : $::hold_view ? " in the hold view" : " alone"}] \
      [worst_slack -corner $one -max] [total_negative_slack -corner $one -max] \
      [worst_slack -corner $one -min] [total_negative_slack -corner $one -min]]
  }
}
report_corner "before"

if {$stage eq "grt"} {
  global_route -start_incremental
}
if {$stage eq "grt" && [info exists ::env(PSR_HOLD_LAST)]} {
  # The last session repairs slew and capacitance again before its setup and
  # hold repair. The stage's own repair (route_timing.tcl) runs before the
  # sessions, whose buffers and resizing it does not see: in run t14 two pins
  # left this stage at 272.3 and 207.2 ps on this estimate and were extracted
  # at 409.6 and 332.7 ps after detailed routing (1.5 to 1.6 times), over the
  # 320 ps limit. A margin of 40% asks for at most 192 ps here, which that
  # ratio takes to about 307 ps.
  # These sessions load the database without the stages' dont-use list. In run t17 the
  # slew passes below put an HB1xp67 at u_ch1/scan_in[0] (66.1 ps against its 60 ps) and
  # then one more in each pass; the list keeps the repairs of this session to the
  # buffers and sizes that the stages use. (The hold buffers of the earlier sessions
  # are HB4xp67, which the list names too; that is left as it is.)
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design -slew_margin $::env(PSR_GRT_LAST_SLEW_MARGIN) -cap_margin $::env(PSR_ECO_CAP_MARGIN)
  report_corner "after slew repair"
}
if {$corner eq "slow"} {
  # no buffer removal on global routes (see route_timing.tcl: GRT-0228 in run t14)
  repair_timing -setup -setup_margin 0 -repair_tns 100 {*}[expr {$stage eq "grt" ? "-skip_buffer_removal" : ""}]
}
if {$hold_view} {
  set margin $::env(PSR_HOLD_MARGIN_VIEW)
} else {
  set margin [expr {$corner eq "slow" ? $::env(PSR_HOLD_MARGIN_SLOW) : $::env(HOLD_SLACK_MARGIN)}]
}
if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(PSR_HOLD_BUFFER_PERCENT)} message]} {
  utl::warn FLW 878 "hold repair at $corner stopped: $message"
}
detailed_placement
check_placement -verbose
if {$stage eq "grt"} {
  global_route -end_incremental

  # Slew again on the routes of the repairs' own nets
  # A buffer that the repairs add is judged on a straight wire until the incremental
  # route has placed its nets, which may then go round a partition on M2 and M3. In
  # run t15 wire21029 came to drive 188 um that way (M3 72 um, M2 116 um): this
  # stage's database read 348.6 ps at SS at wire11309/A, and sign-off 363 ps.
  # On routed nets the estimate follows sign-off closely, so these passes use a
  # small margin, and setup is repaired again after them. With the first repair's
  # 40% they found 25 to 28 nets in every pass and took SS setup to -107.2 ps.
  if {[info exists ::env(PSR_HOLD_LAST)]} {
    set margin $::env(PSR_GRT_ROUTED_SLEW_MARGIN)
    for {set pass 1} {$pass <= 3} {incr pass} {
      estimate_parasitics $parasitics
      set ratio [sta::max_slew_check_slack_limit]
      utl::info FLW 887 [format "slew pass %d: worst slack %.1f%% of the limit" $pass [expr {100.0 * $ratio}]]
      if {$ratio >= $margin / 100.0} break
      global_route -start_incremental
      repair_design -slew_margin $margin -cap_margin $::env(PSR_ECO_CAP_MARGIN)
      if {$corner eq "slow"} {
        repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
      }
      detailed_placement
      global_route -end_incremental
    }
  }

  # Every routed signal net must leave with guides, or detailed routing has
  # nothing to follow.
  set unguided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[llength [$net getGuides]] == 0} { incr unguided }
  }
  if {$unguided > 0} {
    utl::error FLW 879 "$unguided signal nets have no global route guides after repair"
  }
}

estimate_parasitics $parasitics
report_corner "after"

orfs_write_db $::env(RESULTS_DIR)/$database.odb

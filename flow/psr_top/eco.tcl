# psr_top: ECO on the routed database (5_route.odb, rewritten in place)
# The last setup, slew and hold misses of the routed top are repaired on extracted
# parasitics, in sessions of their own, since with both corners loaded OpenSTA
# gives the generated axi_clk one corner's latency at both (see hold.tcl):
#   setup  SS alone, sign-off view: slew and capacitance, then setup.
#   hold   both corners in the hold view: hold at SS and FF with SS setup in view.
#   route  every signal net routed again in detail on the guides.
# The repair sessions route their changes globally (incremental), so that the
# database keeps guides for every net.
# The route session removes every signal wire. On run t9 a detailed route of only
# the 176 nets that the repair had changed, with the other wires kept, went to
# 2,068,045 violations in its first iteration and stopped with a segmentation
# fault (checkConnectivity break on smp3_data[73]); the partition's ECO had met
# the same (305,000 violations at 30% of its first iteration).
source $::env(SCRIPTS_DIR)/load.tcl
set session $::env(PSR_ECO_SESSION)
if {$session eq "route"} {
  load_design 5_route.odb 5_route.sdc
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  utl::info FLW 9042 "$removed signal wires removed for the detailed route"
  remove_fillers
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$arguments
  if {![design_is_routed]} {
    utl::error FLW 9043 "unrouted nets after the ECO"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}
if {$session eq "hold"} {
  set ::env(PSR_HOLD_VIEW) 1
  close [open $::env(RESULTS_DIR)/hold_view_empty.sdc w]
  load_design 5_route.odb hold_view_empty.sdc
} else {
  load_design 5_route.odb 5_route.sdc
}
source $::env(PSR_ROOT)/flow/common/eco.tcl
set ::clock_tree_built 1
read_sdc $::env(PSR_TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PSR_ROOT)/flow/psr_top/route_layers.tcl

eco_extract $::env(RESULTS_DIR)/5_4_eco_$session.spef
eco_report "before the $session session"

# The routed nets, recorded by the first session and compared in the hold session
set routed_file $::env(RESULTS_DIR)/5_4_eco_routed_nets.tcl
if {$session eq "setup"} {
  set stream [open $routed_file w]
  puts $stream [list set routed [eco_net_signatures]]
  close $stream
}
source $routed_file
set masters [eco_masters]

remove_fillers
global_route -start_incremental
if {$session eq "setup"} {
  repair_design -slew_margin $::env(PSR_ECO_SLEW_MARGIN) -cap_margin $::env(PSR_ECO_CAP_MARGIN)
  repair_timing -setup -setup_margin 0 -repair_tns 100
} else {
  if {[catch {repair_timing -hold -hold_margin $::env(PSR_HOLD_MARGIN_VIEW) \
                -max_buffer_percent $::env(PSR_HOLD_BUFFER_PERCENT)} message]} {
    utl::warn FLW 9041 "hold repair stopped: $message"
  }
}
eco_legalize $masters
global_route -end_incremental

if {$session eq "hold"} {
  # Nets whose pins changed or moved in either session, for the log
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port:[$bterm getName]"
    }
    set name [$net getName]
    if {![dict exists $routed $name] || [dict get $routed $name] ne [lsort $pins]} { incr changed }
  }
  utl::info FLW 9044 "$changed nets changed by the ECO"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

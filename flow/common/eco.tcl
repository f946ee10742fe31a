# ECO on a routed database: extracted parasitics, repair, and an incremental route of the
# nets that the repair touched. Sourced by each level's ECO stage.

# Parasitics of the routed wires at every corner, from the platform's extraction rules
proc eco_extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report { label } {
  foreach corner $::env(CORNERS) {
    utl::info FLW 9031 [format "%s, %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  report_check_types -max_slew -max_capacitance -violators
}

# True when the extracted timing needs no repair: setup met and hold at least the
# margin at every corner, and no slew or capacitance over its limit
proc eco_clean { hold_margin } {
  foreach corner $::env(CORNERS) {
    if { [worst_slack -corner $corner -max] < 0 || [worst_slack -corner $corner -min] < $hold_margin } {
      return 0
    }
  }
  return [expr {[sta::max_slew_check_slack] >= 0 && [sta::max_capacitance_check_slack] >= 0}]
}

# What each net connects to, with the place and master of each cell, so that the nets
# whose wires no longer fit can be found after the repair
proc eco_net_signatures { } {
  set block [ord::get_db_block]
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port:[$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The master of every cell, to tell new and resized cells from the rest
proc eco_masters { } {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Unchanged cells stay where they are: only new and resized cells move in legalisation.
proc eco_legalize { before } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
         && [dict get $before $name] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  utl::info FLW 9034 "[llength $held] cells held, [expr {[llength [[ord::get_db_block] getInsts]] - [llength $held]}] free"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A new global route and a detailed route of every signal net
# Tried first on the partition: an incremental global route and a detailed route with only the
# changed nets' wires removed went to 305,000 violations at 30% of its first iteration, so every
# signal wire is removed and routed again on fresh guides, the way the flow's own stages run.
proc eco_route { before drc_report } {
  set block [ord::get_db_block]
  set after [eco_net_signatures]
  set changed 0
  dict for {name pins} $after {
    if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
      incr changed
    }
  }
  utl::info FLW 9032 "$changed nets changed by the ECO"
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  set removed 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  utl::info FLW 9035 "$removed signal wires removed for the detailed route"
  set arguments [list -output_drc $drc_report -verbose 1]
  if { [info exists ::env(OR_SEED)] } {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$arguments
  if { ![design_is_routed] } {
    utl::error FLW 9033 "unrouted nets after the ECO"
  }
  return $changed
}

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

# Hold misses that repair_timing leaves where its hold buffer costs more setup than the endpoint has.
# The repair inserts one cell type, the slowest for its area (HB4xp67: about 52 ps at FF and over
# 100 ps at SS), and inserts nothing where that would break setup. Run c11 ended its ECO at -0.6 ps
# of FF hold on u_link/sum_valid's scan input with 71.6 ps of SS setup to spare: with setup
# violations allowed, the repair put that buffer in and took SS setup to -64.8 ps. Such an endpoint
# gets a small buffer (master_name) in front of it, one at a time, while its hold slack at
# hold_corner is under the margin and every corner's setup slack stays at or above setup_margin; a
# buffer that breaks setup is taken out again. Output ports are left to the port budgets.
proc pad_hold_misses { hold_corner margin setup_margin master_name max_per_pin } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 9060 "No master $master_name for the hold pads."
  }
  set added 0
  set left {}
  # the endpoints' names first: the path ends lapse once the netlist changes
  set names {}
  foreach path [find_timing_paths -path_delay min -corner $hold_corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max [expr {$margin - 0.001}]] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  foreach name $names {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if { $iterm == "NULL" || $iterm eq "" } {
      continue
    }
    for { set n 0 } { $n < $max_per_pin } { incr n } {
      set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $hold_corner] 0] slack]
      if { $hold >= $margin } {
        break
      }
      set index 0
      while { [$block findInst "psr_hold_pad_$index"] != "NULL" } {
        incr index
      }
      set net [$iterm getNet]
      set buffer [odb::dbInst_create $block $master "psr_hold_pad_$index"]
      set inner [odb::dbNet_create $block "psr_hold_pad_net_$index"]
      $iterm disconnect
      $iterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
      set location [[$iterm getInst] getLocation]
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      $buffer setPlacementStatus PLACED
      set setup [get_property [lindex [find_timing_paths -through [get_pins psr_hold_pad_$index/Y] -path_delay max] 0] slack]
      if { $setup < $setup_margin } {
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $inner
        utl::info FLW 9061 [format "%s: a pad would leave %.1f ps of setup; hold stays %.1f ps" $name $setup $hold]
        break
      }
      incr added
    }
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $hold_corner] 0] slack]
    if { $hold < $margin } {
      lappend left [format "%s %.1f" $name $hold]
    }
  }
  global_connect
  utl::info FLW 9062 "$added hold pads ($master_name) added; [llength $left] endpoints left under the $margin ps margin: [lrange $left 0 9]"
  return $added
}

# Channel partition after the tree: SRAM clocks, port budgets on the built tree, timing repair
set ::clock_tree_built 1
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# tree buffers back beside their loads, and port buffers on the scan outputs
source $::env(PSR_FLOW)/common/tree.tcl
source $::env(PSR_FLOW)/common/dft.tcl
move_clock_buffers_to_loads $::env(PSR_CLOCK_BUFFER_REACH)
buffer_scan_outputs scan_out $::env(PSR_SCAN_OUT_BUFFER)

# Registers come off the tree's upper nets, and far ones get a buffer of their own, here and not
# in the ECO, so that hold repair sees those clocks with parasitics. In run c8 the ECO gave 19
# registers such a buffer, and one of them missed FF hold by 2.1 ps in sign-off.
move_mixed_sinks_to_leaves
buffer_far_clock_pins $::env(PSR_CLOCK_PIN_REACH) $::env(PSR_CLOCK_PIN_BUFFER)
detailed_placement
estimate_parasitics -placement

# Rising clk arrival at a pin at one corner in ps, midway between early and late
proc ::psr_clock_arrival { pin corner } {
  sta::worst_slack_cmd max
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner } {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if { ![llength $times] } {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc ::psr_mean_arrival { pins corner } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [::psr_clock_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# buffers of the ungated register tree, from the clk port through buffers only
proc ::psr_tree_buffers { block } {
  set found {}
  set queue [list [[$block findBTerm clk] getNet]]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend found $inst
        lappend queue $output
      }
    }
  }
  return $found
}

# SRAM clocks on the register tree
# Each SRAM clock pin gets its own buffer, hung on the tree net whose arrival puts the pin the
# given lead ahead of the registers that drive the SRAM's inputs, so their fast paths need less
# hold padding. The buffer keeps the pin's 25 fF off the flops' leaf nets.
set lead $::env(PSR_SRAM_CLOCK_LEAD)
set buffer_master [[ord::get_db] findMaster $::env(PSR_SRAM_CLOCK_BUFFER)]
set tree_buffers [::psr_tree_buffers $block]
set index 0
foreach name $::psr_sram_clocks {
  set sram [$block findInst $name]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set drivers {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    if { [string match SDFH* [get_property $cell ref_name]] } {
      lappend drivers [get_pins [get_full_name $cell]/CLK]
    }
  }
  set drivers [lsort -unique $drivers]
  if { ![llength $drivers] } {
    utl::error FLW 9011 "No register drives the inputs of $name."
  }
  set target [expr {[::psr_mean_arrival $drivers ss] - $lead}]

  set clock_pin [$sram findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer_name psr_sram_clock_$index
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  $buffer setLocation [expr {$pin_x - [ord::microns_to_dbu 2.0]}] [expr {$pin_y - $pin_y % [ord::microns_to_dbu 0.27]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  # A net named like an instance makes the SPEF's internal nodes (NAME:N) read as that instance's pins.
  set sram_net [odb::dbNet_create $block psr_sram_clock_net_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  set sram_clock [get_pins $name/clk]

  # tree nets, best estimate first, each tried and measured
  set candidates {}
  foreach tree_buffer $tree_buffers {
    lassign [$tree_buffer getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set arrival [::psr_clock_arrival [get_pins [$tree_buffer getName]/Y] ss]
    lappend candidates [list [expr {abs($arrival + 25.0 + 0.3 * $distance - $target)}] [[$tree_buffer findITerm Y] getNet]]
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 11] {
    set net [lindex $candidate 1]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [::psr_clock_arrival $sram_clock ss]
    utl::info FLW 9012 [format "%s on %s: %.1f ps, target %.1f ps" $name [$net getName] $arrival $target]
    set error [expr {abs($arrival - $target)}]
    if { ![llength $best] || $error < [lindex $best 0] } {
      set best [list $error $net]
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $best 1]
  set_dont_touch [get_cells $buffer_name]
  estimate_parasitics -placement
  foreach corner {ss ff} {
    utl::info FLW 9013 [format "%s: clock %.1f ps, its %d input registers %.1f ps at %s (from %s)" $name \
      [::psr_clock_arrival $sram_clock $corner] [llength $drivers] [::psr_mean_arrival $drivers $corner] \
      $corner [[lindex $best 1] getName]]
  }
  incr index
}

# constraints again, now on the built tree
read_sdc $::env(PSR_SDC_FILE)
foreach corner {ss ff} {
  utl::info FLW 9014 [format "mean clk arrival at the registers, %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}

# repair at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

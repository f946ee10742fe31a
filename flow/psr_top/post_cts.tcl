# psr_top after the stock tree: register clock plan, H-tree, SRAM clocks, branch
# balance, scan chains by clock leaf and setup repair

source [file join $::env(PSR_ROOT) scripts psr_top_htree.tcl]

# legalize the tree
# The root and any cell the freed sites touch settle here; the tree buffers are
# then fixed for the rest of the flow.
detailed_placement
foreach name {htree_root htree_run_1 htree_run_2 htree_trunk htree_centre htree_bar_west htree_bar_east} {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
foreach name $::psr_partition_clocks {
  [[ord::get_db_block] findInst htree_tap_$name] setPlacementStatus FIRM
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latest rising clk arrival at a pin at one corner, in ps
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]} continue
    if {$path_corner ne $corner || $clock ne "clk"} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  return $latest
}

# Mean over the pins that clk reaches
proc mean_arrival {pins corner} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} { utl::error FLW 861 "clk reaches none of [llength $pins] pins at $corner" }
  return [expr {$total / $count}]
}

# clock pins of the top's flops in a list of pins
proc flop_clock_pins {pins} {
  set found {}
  foreach cell [get_cells -quiet -of_objects $pins] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend found [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
  }
  return [lsort -unique $found]
}

# nets of the ungated register tree, from the root through its buffers only
proc register_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [$block findNet clk_root]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match htree_* [$inst getName]] \
          || [string match clock_tree_delay* [$inst getName]]} continue
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      # The tree builder's dummy loads drive nothing.
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend queue $output }
    }
  }
  return $nets
}

# branch balance
# The top's boundary flops should be clocked when the partitions' port flops are:
# at the tap plus the partition's mean insertion to its port registers, which the
# partition's abstract step measures at each corner and writes beside the view.
# The view's own min_clock_tree_path is no use here: it comes from the SRAM
# clocks, hung some 40 ps ahead of the registers.
proc view_insertion {liberty} {
  set file [file rootname $liberty].insertion
  if {![file exists $file]} {
    utl::error FLW 869 "no port-register insertion beside the partition view: $file"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {^port_register_insertion_ps\s+([0-9.]+)\s*$} $text -> value]} {
    utl::error FLW 870 "unreadable partition insertion in $file"
  }
  return $value
}
set partition_insertion [view_insertion $::env(PSR_CHANNEL_SLOW_LIB)]
set partition_pins [lmap name $::psr_partition_clocks {get_pins $name/clk}]
set partition_inputs {}
set partition_outputs {}
foreach name $::psr_partition_clocks {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set pin_name [get_property $pin lib_pin_name]
    if {[string match scan* $pin_name] || $pin_name eq "clk"} continue
    if {[get_property $pin direction] eq "input"} { lappend partition_inputs $pin } else { lappend partition_outputs $pin }
  }
}
set boundary_flops [lsort -unique [concat \
  [flop_clock_pins [get_fanin -to $partition_inputs -flat -startpoints_only]] \
  [flop_clock_pins [get_fanout -from $partition_outputs -flat -endpoints_only]]]]

# A delay buffer ahead of the given loads, which share one net
proc insert_delay {name cell after_loads} {
  set block [ord::get_db_block]
  set root [$block findInst htree_root]
  set source [[lindex $after_loads 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  lassign [$root getLocation] x y
  $buffer setLocation [expr {$x + [ord::microns_to_dbu 2.0]}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  # The tree's own cells and nets are dont_touch, which guards them against the
  # repair steps but also against this edit, so the mark is lifted around it.
  set held {}
  foreach object [concat [list $source] [lmap iterm $after_loads {$iterm getInst}]] {
    if {[$object isDoNotTouch]} { lappend held $object }
  }
  foreach object $held { $object setDoNotTouch 0 }
  foreach iterm $after_loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach object $held { $object setDoNotTouch 1 }
  set_dont_touch [get_cells $name]
}

# register clock plan
# Every gate and ungated leaf is hung on the tree net that brings its registers
# to the partitions' port registers: the taps' mean arrival plus the partition's
# insertion to them. The loop below then trims the whole register tree.
source [file join $::env(PSR_ROOT) flow psr_top clock_plan.tcl]
estimate_parasitics -placement
set plan_target [expr {[mean_arrival $partition_pins slow] + $partition_insertion}]
utl::info FLW 884 [format "register clock plan target %.1f ps at SS" $plan_target]
plan_balance $::env(PSR_PLAN_TOLERANCE) 2 $plan_target

set tolerance 6.0
for {set step 0} {$step < 12} {incr step} {
  estimate_parasitics -placement
  set tap [mean_arrival $partition_pins slow]
  set flops [mean_arrival $boundary_flops slow]
  set gap [expr {$tap + $partition_insertion - $flops}]
  utl::info FLW 863 [format "taps %.1f ps, partition insertion %.1f ps, %d boundary flops %.1f ps, gap %.1f ps" \
    $tap $partition_insertion [llength $boundary_flops] $flops $gap]
  if {abs($gap) <= $tolerance || ($step > 0 && $gap * $previous_gap < 0)} break
  set previous_gap $gap
  set root_net [[[[ord::get_db_block] findInst htree_root] findITerm Y] getNet]
  set trunk_input [[[ord::get_db_block] findInst htree_run_1] findITerm A]
  if {$gap > 0} {
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal] && ![string match htree_* [[$iterm getInst] getName]]} { lappend loads $iterm }
    }
    insert_delay clock_register_delay_$step BUFx4_ASAP7_75t_L $loads
  } else {
    insert_delay clock_tree_delay_$step BUFx12f_ASAP7_75t_L [list $trunk_input]
  }
}

# arrivals along the tree
foreach name [concat htree_root htree_run_1 htree_run_2 htree_trunk htree_centre htree_bar_west htree_bar_east \
    [lmap partition $::psr_partition_clocks {string cat htree_tap_ $partition}]] {
  foreach corner {slow fast} {
    lappend arrivals [format "%.1f/%.1f" [clock_arrival [get_pins $name/A] $corner] \
      [clock_arrival [get_pins $name/Y] $corner]]
  }
  utl::info FLW 866 "$name in/out at slow and fast: [join $arrivals {, }] ps"
  unset arrivals
}
save_progress 4_1_htree

# SRAM clocks
# Each SRAM clock pin gets a buffer of its own, which stands by the tree buffer
# that feeds it, so that the tree net carries only a short stub and the long wire
# to the SRAM and its 25 fF pin hang on the new buffer. In the first pass the pins
# were joined straight to tree nets up to 126 um away. The feeding net is the one
# that brings the pin nearest to 40 ps ahead of the flops that drive the SRAM's
# inputs. The best net by estimate is measured first, and the estimates of the
# rest are corrected by its error before four more are tried: the first estimate
# (22 ps for the buffer, 0.25 ps/um) came out about 100 ps short. The fakeram
# inputs need about 50 ps of hold, and the read paths have room for the early clock.
set sram_lead 40.0
set sram_buffer_ps 30.0
set wire_ps_per_um 0.3
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set candidates {}
foreach net [register_tree_nets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set arrival [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slow]
    if {$arrival ne ""} { lappend candidates [list $net $arrival $x $y] }
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc try_sram_feed {buffer net x y sram_pin} {
  $buffer setLocation [expr {$x + [ord::microns_to_dbu 1.0]}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  estimate_parasitics -placement
  return [clock_arrival $sram_pin slow]
}

set index 0
foreach name $::psr_sram_clocks {
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  if {![llength $inputs]} { utl::error FLW 867 "SRAM $name not found in the timing graph" }
  set drivers [flop_clock_pins [get_fanin -to $inputs -flat -startpoints_only]]
  set target [expr {[mean_arrival $drivers slow] - $sram_lead}]
  set clock_pin [[[ord::get_db_block] findInst $name] findITerm clk]
  set box [$clock_pin getBBox]
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [expr {double(abs($x - [$box xMin]) + abs($y - [$box yMin])) / $dbu}]
    if {$distance > 160.0} continue
    lappend ranked [list [expr {$arrival + $sram_buffer_ps + $wire_ps_per_um * $distance}] $net $x $y $distance]
  }
  if {![llength $ranked]} { utl::error FLW 872 "no tree net within 160 um of $name" }
  set block [ord::get_db_block]
  set buffer_name psr_sram_clock_$index
  set buffer [odb::dbInst_create $block $sram_buffer_master $buffer_name]
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set sram_net [odb::dbNet_create $block psr_sram_clock_net_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  set sram_pin [get_pins $name/clk]

  set first [lindex [lsort -real -index 0 [lmap entry $ranked {list [expr {abs([lindex $entry 0] - $target)}] {*}$entry}]] 0]
  lassign $first miss estimate net x y distance
  set arrival [try_sram_feed $buffer $net $x $y $sram_pin]
  set error [expr {$arrival - $estimate}]
  utl::info FLW 873 [format "%s from %s: %.1f ps, target %.1f ps, estimate off by %.1f ps" $name [$net getName] $arrival $target $error]
  set best [list [expr {abs($arrival - $target)}] $net $x $y $arrival $distance]
  set corrected [lmap entry $ranked {list [expr {abs([lindex $entry 0] + $error - $target)}] {*}$entry}]
  foreach choice [lrange [lsort -real -index 0 $corrected] 0 3] {
    lassign $choice miss estimate net x y distance
    set arrival [try_sram_feed $buffer $net $x $y $sram_pin]
    utl::info FLW 873 [format "%s from %s: %.1f ps, target %.1f ps" $name [$net getName] $arrival $target]
    if {abs($arrival - $target) < [lindex $best 0]} {
      set best [list [expr {abs($arrival - $target)}] $net $x $y $arrival $distance]
    }
  }
  lassign $best miss net x y arrival distance
  try_sram_feed $buffer $net $x $y $sram_pin
  set_dont_touch [get_cells $buffer_name]
  utl::info FLW 862 [format "%s clock from %s through %s: %.1f ps for a target of %.1f ps, %.0f um away" \
    $name [$net getName] $buffer_name $arrival $target $distance]
  incr index
}
estimate_parasitics -placement

# scan chains again, by clock leaf
source [file join $::env(PSR_ROOT) scripts psr_top_scan.tcl]
restitch_top_chains_by_leaf 16 4 5.0
estimate_parasitics -placement

# timing repair with the built tree
# Port budgets count from the registers' mean arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(PSR_TOP_SDC)
estimate_parasitics -placement
foreach corner {slow fast} {
  utl::info FLW 864 [format "after the tree, %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
# The top's own chains end on bare flops after stitching, as the partition's did.
source [file join $::env(PSR_ROOT) flow common dft.tcl]
buffer_scan_outputs scan_out BUFx2_ASAP7_75t_L

# registers far from their leaf buffer
# The stock builder clusters registers by count, and in the sparse rows beside the
# SRAMs a leaf may gather registers from far apart: on run t18 it hung
# u_trend.accumulator[181] 98.7 um from clkbuf_leaf_141_clk_regs, whose other loads
# sat within 40 um, and sign-off read 63.8 ps of slew at its clock pin at TT against
# 60 ps. Each register further than the reach from the cell that drives its clock
# gets a buffer of its own beside it, so the long wire ends on a buffer input, whose
# slew sign-off does not limit, and the register sees a short wire. The partition
# does the same (flow/common/tree.tcl, 20 um). The top's reach is 50 um: on t18's
# sign-off extraction the registers within 50 um of their driver read at most 34.9 ps
# at TT, and the 8 beyond it 23.8 to 37.3 ps up to 63.5 um and 63.8 ps at 98.7 um
# (162 stood beyond 20 um, 22 beyond 30 um, 18 beyond 40 um). Each buffer adds some
# 20 ps to its register's clock at SS, which the skew over both levels pays, so the
# reach is kept long. The tree's nets and cells are dont_touch, so the mark is lifted
# around each edit.
proc buffer_far_registers {reach master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 892 "no master $master_name for the far clock pins" }
  set limit [ord::microns_to_dbu $reach]
  set count 0
  set index 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} continue
    lassign [$driver getLocation] dx dy
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance <= $limit} continue
    while {[$block findInst clock_near_$index] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block $master clock_near_$index]
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set output [odb::dbNet_create $block clock_near_${index}_net]
    $output setSigType CLOCK
    set held {}
    foreach object [list $net $inst] {
      if {[$object isDoNotTouch]} { lappend held $object }
    }
    foreach object $held { $object setDoNotTouch 0 }
    $clock_pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $clock_pin connect $output
    foreach object $held { $object setDoNotTouch 1 }
    $buffer setLocation [expr {$x - [$master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells clock_near_$index]
    utl::info FLW 893 [format "%s/CLK %.1f um from %s: buffer %s beside it" [$inst getName] \
      [ord::dbu_to_microns $distance] [$driver getName] [$buffer getName]]
    incr count
  }
  utl::info FLW 894 [format "%d registers beyond %.0f um from their clock driver got a buffer of their own" $count $reach]
  return $count
}
buffer_far_registers 50.0 BUFx4f_ASAP7_75t_L

# Setup and hold are repaired in sessions of one corner each after this stage
# (flow/psr_top/hold.tcl), since with both corners loaded axi_clk's latency up
# to its gate takes one corner's delays at both. A repair in this session also
# stopped on EST-0104 (inconsistent parasitics state) after the plan's and the
# chains' netlist edits.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {slow fast} {
  utl::info FLW 865 [format "after repair, %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

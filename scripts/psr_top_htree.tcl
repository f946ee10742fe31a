# psr_top clock H-tree, from the clk pin to the four partition clock pins
# Sourced after the stock tree builder has clocked the top's own registers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vt L
set trunk_cell BUFx16f_ASAP7_75t_$vt
set tap_cell BUFx24_ASAP7_75t_$vt

proc htree_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A buffer on the row piece under y that comes nearest to x, its west edge at x
# where the row allows, snapped to the site grid
proc place_tree_buffer {name cell x y status} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set px [htree_dbu $x]
  set py [htree_dbu $y]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$py < [$box yMin] || $py >= [$box yMax]} continue
    set low [$box xMin]
    set high [expr {[$box xMax] - [$master getWidth]}]
    if {$high < $low} continue
    set distance [expr {$px < $low ? $low - $px : ($px > $high ? $px - $high : 0)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row $low $high] }
  }
  if {$best eq ""} {
    utl::error FLW 841 [format "no row under %s at (%.3f, %.3f)" $name $x $y]
  }
  lassign $best distance row low high
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set px [expr {min(max($px, $low), $high)}]
  set px [expr {$origin_x + (($px - $origin_x) / $site) * $site}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $px $origin_y
  $inst setPlacementStatus $status
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $inst
}

proc tree_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    if {[$load getNet] ne "NULL"} { $load disconnect }
    $load connect $net
  }
  return $net
}

proc centre_of {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# partition clock pins
set partition_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ne "psr_channel"} continue
  lappend partition_pins [$inst findITerm clk]
}
if {[llength $partition_pins] != 4} {
  utl::error FLW 842 "expected 4 partition clock pins, found [llength $partition_pins]"
}
set centre_x 0.0
set centre_y 0.0
foreach pin $partition_pins {
  lassign [centre_of $pin] x y
  set centre_x [expr {$centre_x + $x / 4.0}]
  set centre_y [expr {$centre_y + $y / 4.0}]
}
utl::info FLW 843 [format "H centre at (%.3f, %.3f)" $centre_x $centre_y]

# free the reserved sites
# Every hard blockage but the keep-out's, which reaches the die's corner.
set die_box [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || ([$box xMax] == [$die_box xMax] && [$box yMax] == [$die_box yMax])} continue
  odb::dbBlockage_destroy $blockage
}

# taps
# Each tap buffer stands just west of its pin, in the west band or the middle
# channel, so the four short tap wires match.
set gap 0.5
set tap_width [expr {double([[[ord::get_db] findMaster $tap_cell] getWidth]) / $dbu}]
set trunk_width [expr {double([[[ord::get_db] findMaster $trunk_cell] getWidth]) / $dbu}]
set taps {}
set west_taps {}
set east_taps {}
foreach pin $partition_pins {
  lassign [centre_of $pin] x y
  set name htree_tap_[[$pin getInst] getName]
  set tap [place_tree_buffer $name $tap_cell [expr {$x - $gap - $tap_width}] $y PLACED]
  tree_net ${name}_clk $tap [list $pin]
  lappend taps $tap
  if {$x < $centre_x} { lappend west_taps $tap } else { lappend east_taps $tap }
  set leg_x([expr {$x < $centre_x ? "west" : "east"}]) $x
}

# legs and bar
# The bar-end buffers sit on the centre line in the same columns as the taps, so
# the four legs have one length. The centre buffer sits midway between them, so
# the two halves of the bar match too.
set west_end [place_tree_buffer htree_bar_west $trunk_cell \
  [expr {$leg_x(west) - $gap - $trunk_width}] $centre_y PLACED]
set east_end [place_tree_buffer htree_bar_east $trunk_cell \
  [expr {$leg_x(east) - $gap - $trunk_width}] $centre_y PLACED]
tree_net htree_leg_west $west_end [lmap tap $west_taps {$tap findITerm A}]
tree_net htree_leg_east $east_end [lmap tap $east_taps {$tap findITerm A}]

set middle [expr {([lindex [$west_end getLocation] 0] + [lindex [$east_end getLocation] 0]) / 2.0 / $dbu}]
set centre [place_tree_buffer htree_centre $trunk_cell $middle $centre_y PLACED]
tree_net htree_bar $centre [list [$west_end findITerm A] [$east_end findITerm A]]

# trunk
# The run from the root to the west bar end is about 150 um. In the first pass it
# had one repeater, at its far end, and took 171 ps at SS on the estimates: two
# more repeaters split it into thirds. The last stretch runs east along the middle
# channel on M6.
set repeater [place_tree_buffer htree_trunk $trunk_cell \
  [expr {$leg_x(west) - $gap - $trunk_width}] [expr {$centre_y + 0.54}] PLACED]
tree_net htree_trunk $repeater [list [$centre findITerm A]]

set clock_port [$block findBTerm clk]
lassign [centre_of [lindex [$clock_port getBPins] 0]] port_x port_y
lassign [$repeater getLocation] trunk_x trunk_y
set trunk_x [expr {double($trunk_x) / $dbu}]
set trunk_y [expr {double($trunk_y) / $dbu}]
set run_loads [list [$repeater findITerm A]]
set run_nets {}
foreach step {2 1} {
  set fraction [expr {$step / 3.0}]
  set stage [place_tree_buffer htree_run_$step $trunk_cell \
    [expr {$port_x + 1.0 + $fraction * ($trunk_x - $port_x - 1.0)}] \
    [expr {$port_y + $fraction * ($trunk_y - $port_y)}] PLACED]
  tree_net htree_run_${step}_out $stage $run_loads
  lappend run_nets htree_run_${step}_out
  set run_loads [list [$stage findITerm A]]
}

# root
# The root buffer stands by the clk pin. It drives the first repeater and the
# stock tree that clocks the top's registers, which keeps its own loads.
set port_net [$clock_port getNet]
set register_loads [$port_net getITerms]
set root [place_tree_buffer htree_root $tap_cell [expr {$port_x + 1.0}] $port_y PLACED]
[$root findITerm A] connect $port_net
tree_net clk_root $root [concat $register_loads $run_loads]

# routing rules
# The nets between tree buffers are non-leaf clock nets, so the global router keeps
# them on the clock layers (M6 and M7). They get double spacing, and the repair
# steps leave the tree alone.
set tree_nets [concat [list clk_root htree_trunk htree_bar htree_leg_west htree_leg_east] $run_nets]
create_ndr -name htree -spacing 0.064
foreach name $tree_nets {
  assign_ndr -ndr htree -net $name
}
set_dont_touch [get_nets [concat $tree_nets [lmap tap $taps {string cat [$tap getName] _clk}]]]
set_dont_touch [get_cells [concat htree_root htree_run_1 htree_run_2 htree_trunk htree_centre htree_bar_west htree_bar_east \
  [lmap tap $taps {$tap getName}]]]
utl::info FLW 844 "H-tree: root, three trunk repeaters, centre, two bar ends and [llength $taps] taps"

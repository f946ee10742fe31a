# psr_top SRAM placement and reserved clock buffer sites
source [file join [file dirname [info script]] geometry.tcl]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

proc place_sram {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] placed_x placed_y
  utl::info FLW 820 [format "%s at (%.3f, %.3f) %s" $name [expr {double($placed_x) / $dbu}] \
    [expr {double($placed_y) / $dbu}] $orientation]
}

# trend SRAMs
# North band, between the sample pins of channels 2 and 3, pins facing each other
# across a gap that holds the trend logic.
set trend [instances_of fakeram7_256x256]
if {[llength $trend] != 2} {
  utl::error FLW 821 "expected 2 trend SRAMs, found [llength $trend]"
}
set trend_master [[ord::get_db] findMaster fakeram7_256x256]
set trend_width [expr {double([$trend_master getWidth]) / $dbu}]
set trend_height [expr {double([$trend_master getHeight]) / $dbu}]
set sample_clearance 5.0
set trend_west [expr {$array_x + 25.0 + $sample_clearance}]
set trend_east [expr {$array_x + $partition_pitch - $sample_clearance}]
set trend_y [expr {$array + ($die - $array - $trend_height) / 2.0}]
place_sram [lindex $trend 0] $trend_west $trend_y MY
place_sram [lindex $trend 1] [expr {$trend_east - $trend_width}] $trend_y R0

# histogram SRAMs
# North part of the west band, clear of the west pins, in two facing pairs.
set histogram [instances_of fakeram_256x128]
if {[llength $histogram] != 4} {
  utl::error FLW 822 "expected 4 histogram SRAMs, found [llength $histogram]"
}
set histogram_master [[ord::get_db] findMaster fakeram_256x128]
set histogram_width [expr {double([$histogram_master getWidth]) / $dbu}]
set histogram_height [expr {double([$histogram_master getHeight]) / $dbu}]
set logic_gap 12.0
set histogram_y [expr {$die - $histogram_height - 2.5}]
set x 2.0
foreach {first second} $histogram {
  place_sram $first $x $histogram_y MY
  set x [expr {$x + $histogram_width + $logic_gap}]
  place_sram $second $x $histogram_y R0
  set east_edge [expr {$x + $histogram_width}]
  set x [expr {$east_edge + 2.0}]
}
if {$east_edge > $array_x - 4.0} {
  utl::error FLW 823 "histogram SRAMs reach x = $east_edge, too close to the array"
}

# clock buffer sites
# The H-tree buffers go beside the partition clock pins, at the bar's ends and at
# the centroid of the four pins. Blockages keep these sites free until the tree
# script places its buffers there. Each one spans the channel, or reaches the
# array's edge, so that it leaves no sliver of a row.
set clock_pins {}
foreach name {u_ch0 u_ch1 u_ch2 u_ch3} {
  set inst [$block findInst $name]
  set box [[$inst findITerm clk] getBBox]
  lappend clock_pins [list [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set centre_x 0.0
set centre_y 0.0
foreach pin $clock_pins {
  set centre_x [expr {$centre_x + [lindex $pin 0] / 4.0}]
  set centre_y [expr {$centre_y + [lindex $pin 1] / 4.0}]
}
set west_column_x [expr {double([lindex [[$block findInst u_ch0] getLocation] 0]) / $dbu}]
set middle_x [expr {double([[[$block findInst u_ch0] getBBox] xMax]) / $dbu}]
set middle_y [expr {double([[[$block findInst u_ch0] getBBox] yMax]) / $dbu}]
set east_column_x [expr {double([lindex [[$block findInst u_ch1] getLocation] 0]) / $dbu}]
set north_row_y [expr {double([lindex [[$block findInst u_ch2] getLocation] 1]) / $dbu}]
set half_height 1.08
proc leg_site {leg y half_height} {
  lassign $leg x1 x2
  return [list $x1 [expr {$y - $half_height}] $x2 [expr {$y + $half_height}]]
}
set west_leg [list [expr {$west_column_x - 6.0}] $west_column_x]
set east_leg [list $middle_x $east_column_x]
set sites [list [list [expr {$centre_x - 2.0}] $middle_y [expr {$centre_x + 2.0}] $north_row_y] \
  [leg_site $west_leg $centre_y $half_height] [leg_site $east_leg $centre_y $half_height]]
foreach pin $clock_pins {
  lassign $pin x y
  lappend sites [leg_site [expr {$x < $centre_x ? $west_leg : $east_leg}] $y $half_height]
}
foreach site $sites {
  lassign [lmap value $site {to_dbu $value}] x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  cut_rows_under $x1 $y1 $x2 $y2
}
utl::info FLW 824 [format "H centre at (%.2f, %.2f), %d buffer sites kept free" \
  $centre_x $centre_y [llength $sites]]

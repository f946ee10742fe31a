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

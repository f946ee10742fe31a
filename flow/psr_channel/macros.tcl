# Ring SRAMs: a column at the east edge, centred north to south, pins (M4, west edge) facing the logic.
# The channel between the two is for the east SRAM's pin escape and its hold buffers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width 0.054
set row_height 0.27

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
if { [llength $srams] != 2 } {
  utl::error FLW 9002 "Expected two fakeram_256x128 instances, found [llength $srams]."
}

set master [[$block findInst [lindex $srams 0]] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# snapped to sites and rows
set east_x [expr {$core_left + floor(($core_right - $width - $core_left) / $site_width) * $site_width}]
set west_x [expr {$core_left + floor(($east_x - $::env(PSR_SRAM_CHANNEL) - $width - $core_left) / $site_width) * $site_width}]
set y [expr {$core_bottom + round(($core_top - $core_bottom - $height) / 2.0 / $row_height) * $row_height}]

foreach name $srams x [list $west_x $east_x] {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  [$block findInst $name] setPlacementStatus LOCKED
}

# The channel between the two SRAMs at half density
# The first routed run filled it with the divider's registers, so that the tree buffers of their
# gated clock were legalised west of the west SRAM and drove them over it (127 ps of clock-pin
# slew at TT against 60). A partial blockage keeps room there for the tree, the east SRAM's
# input buffers and hold repair.
set channel_left [expr {$west_x + $width}]
set channel_right $east_x
set channel_bottom $y
set channel_top [expr {$y + $height}]
set channel_blockage [odb::dbBlockage_create $block \
  [ord::microns_to_dbu $channel_left] [ord::microns_to_dbu $channel_bottom] \
  [ord::microns_to_dbu $channel_right] [ord::microns_to_dbu $channel_top]]
$channel_blockage setMaxDensity $::env(PSR_SRAM_CHANNEL_DENSITY)
utl::info FLW 9005 [format "Channel %.3f to %.3f um between the SRAMs limited to %s%% density." \
  $channel_left $channel_right $::env(PSR_SRAM_CHANNEL_DENSITY)]

# Floorplan sizes derived from the die and the partition abstract
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [expr {double([[$block getDieArea] xMax]) / $dbu}]
set side [expr {double([[[ord::get_db] findMaster psr_channel] getWidth]) / $dbu}]

# partition array in the south-east corner, 10 um channels
set channel 10.0
set array [expr {2 * $side + $channel}]
set array_x [expr {$die - $array}]
set partition_pitch [expr {$side + $channel}]

# keep-out for the sample-clock PLL in the north-east corner
set keepout [expr {$die / 4.0}]
set keepout_lo [expr {$die - $keepout}]

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Split every row that crosses a box, so that no row site lies under a hard blockage
# and tapcell ends each piece with an endcap outside it.
proc cut_rows_under {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    lassign [$row getOrigin] origin_x origin_y
    set spacing [$row getSpacing]
    set site [$row getSite]
    set orient [$row getOrient]
    set name [$row getName]
    set end_x [$box xMax]
    odb::dbRow_destroy $row
    set left [expr {($x1 - $origin_x) / $spacing}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $left $spacing
    }
    set start [expr {$origin_x + (($x2 - $origin_x + $spacing - 1) / $spacing) * $spacing}]
    set right [expr {($end_x - $start) / $spacing}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_e $site $start $origin_y $orient HORIZONTAL $right $spacing
    }
  }
}

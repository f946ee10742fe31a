# Signal nets that cross a partition
# A buffer cannot stand over a partition, so repair_design on global routes put
# the buffers of the long sample nets of u_ch0 in the channels beside it (run t8,
# a BUFx12f at (219, 18) um on smp0_data[89] between pins at (95, 0) and
# (123, 119) um). The nets then ran round the partition on M2 to M4, and the
# sample inputs missed setup by up to 819 ps at SS. Unbuffered, they cross it
# on M6 and M7, as in run t7. These nets are held while the repair runs.
proc partition_crossing_nets {overlap} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $overlap]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "psr_channel"} { lappend boxes [$inst getBBox] }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach box $boxes {
      set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$width > $limit && $height > $limit} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

proc hold_crossing_nets {held} {
  foreach net [partition_crossing_nets 5.0] {
    $net setDoNotTouch $held
  }
}

# Sites kept free for the H-tree buffers
source [file join [file dirname [info script]] geometry.tcl]

# The buffers go beside the partition clock pins, at the bar's ends and at the
# centroid of the four pins. Hard blockages keep these sites free until the tree
# script places its buffers there. They are drawn after tapcell, so that the
# rows and their rails run on under them.
set clock_pins {}
foreach name {u_ch0 u_ch1 u_ch2 u_ch3} {
  set box [[[$block findInst $name] findITerm clk] getBBox]
  lappend clock_pins [list [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set centre_x 0.0
set centre_y 0.0
foreach pin $clock_pins {
  set centre_x [expr {$centre_x + [lindex $pin 0] / 4.0}]
  set centre_y [expr {$centre_y + [lindex $pin 1] / 4.0}]
}

set south_west [[$block findInst u_ch0] getBBox]
set north_east [[$block findInst u_ch3] getBBox]
set west_column_x [expr {double([$south_west xMin]) / $dbu}]
set middle_x [expr {double([$south_west xMax]) / $dbu}]
set middle_y [expr {double([$south_west yMax]) / $dbu}]
set east_column_x [expr {double([[[$block findInst u_ch1] getBBox] xMin]) / $dbu}]
set north_row_y [expr {double([[[$block findInst u_ch2] getBBox] yMin]) / $dbu}]

set half_height 1.08
set west_leg [list [expr {$west_column_x - 6.0}] $west_column_x]
set east_leg [list $middle_x $east_column_x]
proc leg_site {leg y half_height} {
  lassign $leg x1 x2
  return [list $x1 [expr {$y - $half_height}] $x2 [expr {$y + $half_height}]]
}

set sites [list [list [expr {$centre_x - 4.0}] $middle_y [expr {$centre_x + 4.0}] $north_row_y] \
  [leg_site $west_leg $centre_y $half_height] [leg_site $east_leg $centre_y $half_height]]
foreach pin $clock_pins {
  lassign $pin x y
  lappend sites [leg_site [expr {$x < $centre_x ? $west_leg : $east_leg}] $y $half_height]
}
# One blockage a row, cut around the taps and endcaps already there, because the
# detailed placer rejects a fixed cell under a hard blockage.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} { lappend fixed [$inst getBBox] }
}
set count 0
foreach site $sites {
  lassign [lmap value $site {to_dbu $value}] x1 y1 x2 y2
  set near [lmap cell $fixed {
    expr {[$cell xMax] <= $x1 || [$cell xMin] >= $x2 || [$cell yMax] <= $y1 || [$cell yMin] >= $y2 ? [continue] : $cell}
  }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    set segments [list [list [expr {max($x1, [$box xMin])}] [expr {min($x2, [$box xMax])}]]]
    foreach cell $near {
      if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
      set cut {}
      foreach segment $segments {
        lassign $segment start end
        if {[$cell xMax] <= $start || [$cell xMin] >= $end} {
          lappend cut $segment
          continue
        }
        if {[$cell xMin] > $start} { lappend cut [list $start [$cell xMin]] }
        if {[$cell xMax] < $end} { lappend cut [list [$cell xMax] $end] }
      }
      set segments $cut
    }
    foreach segment $segments {
      lassign $segment start end
      odb::dbBlockage_create $block $start [$box yMin] $end [$box yMax]
      incr count
    }
  }
}
utl::info FLW 824 [format "H centre at (%.2f, %.2f), %d buffer sites kept free by %d blockages" \
  $centre_x $centre_y [llength $sites] $count]

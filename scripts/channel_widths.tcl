# Plain channels between neighbouring partitions at the top

source [file join [file dirname [info script]] measure_load.tcl]

measure_run "channel widths" {
  measure_load_level psr_top
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  set boxes {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne "psr_channel"} {
      continue
    }
    if {![$instance isPlaced]} {
      error "[$instance getName] is not placed"
    }
    set box [$instance getBBox]
    dict set boxes [$instance getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {double($value) / $micron}
    }]
  }
  if {[dict size $boxes] < 2} {
    error "found [dict size $boxes] psr_channel instances"
  }

  # Two partitions are neighbours when they face each other across a gap that no third one enters.
  set names [lsort [dict keys $boxes]]
  set pairs 0
  foreach first $names {
    foreach second $names {
      if {[string compare $first $second] >= 0} {
        continue
      }
      lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
      lassign [dict get $boxes $second] bx0 by0 bx1 by1
      set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$x_gap < 0 && $y_gap < 0} {
        incr ::measure_failures
        puts "$first and $second overlap FAIL"
        incr pairs
        continue
      }
      if {$x_gap >= 0 && $y_gap >= 0} {
        continue
      }
      if {$x_gap >= 0} {
        set gap $x_gap
        set channel [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      } else {
        set gap $y_gap
        set channel [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      }
      lassign $channel cx0 cy0 cx1 cy1
      set blocked 0
      foreach other $names {
        if {$other in [list $first $second]} {
          continue
        }
        lassign [dict get $boxes $other] ox0 oy0 ox1 oy1
        if {$ox0 < $cx1 && $ox1 > $cx0 && $oy0 < $cy1 && $oy1 > $cy0} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      incr pairs
      measure_result "channel $first to $second" $gap 12 max um [format "x %.2f to %.2f, y %.2f to %.2f" $cx0 $cx1 $cy0 $cy1]
    }
  }
  if {!$pairs} {
    error "no two partitions face each other"
  }
}

# Bump feed points of the top for sign-off's IR check, as TOML lines for signoff/psr_top.toml
# usage: openroad -exit scripts/power_sources.tcl   (PSR_TOP_ODB names the routed top)
# Each rail gets a bump every 50 um along every M9 strap of its own that lies on the 50 um
# column pitch, so its bumps stand on a 50 um pitch over the die. M9 is thin, so a bump feeds the strap over its pad's
# 16 um: five points 4 um apart stand for each bump (one point a bump read 4.3% and 4.9% of
# drop on the first routed top). The straps stop short of the keep-out, so no point falls in
# it; a point there is refused all the same.
read_db $::env(PSR_TOP_ODB)
set block [ord::get_db_block]
set die [expr {[[$block getDieArea] xMax] / 1000.0}]
set keepout [expr {$die - $die / 4.0}]
set pitch 50.0
set pad_offsets {-8.0 -4.0 0.0 4.0 8.0}

foreach rail {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
        [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  if {[llength $straps] < 2} {
    error "$rail has [llength $straps] M9 straps"
  }
  set points {}
  set index 0
  set straps [lsort -real -index 0 $straps]
  set step [expr {round($pitch / ([lindex $straps 1 0] - [lindex $straps 0 0]))}]
  if {$step < 1} {
    error "$rail M9 straps stand further apart than the bump pitch"
  }
  foreach strap $straps {
    lassign $strap x low high
    if {$index % $step == 0} {
      for {set y [expr {$pitch / 2.0}]} {$y < $die} {set y [expr {$y + $pitch}]} {
        if {$y < $low + 9.0 || $y > $high - 9.0} continue
        foreach offset $pad_offsets {
          set point_y [expr {$y + $offset}]
          if {$x >= $keepout && $point_y >= $keepout} {
            error "$rail point ($x, $point_y) lies in the keep-out"
          }
          lappend points [format {["M9", %.3f, %.1f]} $x $point_y]
        }
      }
    }
    incr index
  }
  puts "power.sources.$rail = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}

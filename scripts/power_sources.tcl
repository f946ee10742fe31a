# Bump feed points of the top for sign-off's IR check, as TOML lines for signoff/psr_top.toml
# usage: openroad -exit scripts/power_sources.tcl   (PSR_TOP_ODB names a top database with its grid)
#
# The bump map is a staggered array of 16 um pads: VDD on a 50 um grid from (25, 25), VSS on a
# 50 um grid from (50, 50). Each rail has a bump every 50 um, and a VDD pad and its nearest VSS
# pads stand 25 um apart in x and in y (9 um of clearance). Sites whose pad would touch the
# keep-out or pass the die edge are left out. A pad feeds every M9 strap of its own rail that lies
# wholly under it, and M9 is thin, so five points 4 um apart along each such strap stand for the
# pad (one point a bump read 4.3% and 4.9% of drop on the first routed top).
read_db $::env(PSR_TOP_ODB)
set block [ord::get_db_block]
set die [expr {[[$block getDieArea] xMax] / 1000.0}]
set keepout [expr {$die - $die / 4.0}]
set pitch 50.0
set pad 16.0
set half [expr {$pad / 2.0}]
set pad_offsets {-8.0 -4.0 0.0 4.0 8.0}
set origin(VDD) 25.0
set origin(VSS) 50.0

# sites of both rails, checked against the die, the keep-out and each other
set sites {}
foreach rail {VDD VSS} {
  for {set x $origin($rail)} {$x + $half <= $die} {set x [expr {$x + $pitch}]} {
    for {set y $origin($rail)} {$y + $half <= $die} {set y [expr {$y + $pitch}]} {
      if {$x + $half >= $keepout && $y + $half >= $keepout} continue
      lappend sites [list $rail $x $y]
    }
  }
}
foreach a $sites {
  foreach b $sites {
    if {$a eq $b} continue
    if {abs([lindex $a 1] - [lindex $b 1]) < $pad && abs([lindex $a 2] - [lindex $b 2]) < $pad} {
      error "pads $a and $b overlap"
    }
  }
}

foreach rail {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] \
        [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  if {[llength $straps] < 2} {
    error "$rail has [llength $straps] M9 straps"
  }

  set points {}
  set count 0
  foreach site $sites {
    lassign $site site_rail x y
    if {$site_rail ne $rail} continue
    set fed 0
    foreach strap $straps {
      lassign $strap left right low high
      if {$left < $x - $half || $right > $x + $half} continue
      if {$low > $y - $half || $high < $y + $half} continue
      set center [expr {($left + $right) / 2.0}]
      foreach offset $pad_offsets {
        set point_y [expr {$y + $offset}]
        if {$center >= $keepout && $point_y >= $keepout} {
          error "$rail point ($center, $point_y) lies in the keep-out"
        }
        lappend points [format {["M9", %.3f, %.1f]} $center $point_y]
      }
      incr fed
    }
    if {!$fed} {
      error "$rail bump at ($x, $y) has no M9 strap of its rail under its pad"
    }
    incr count
  }
  puts "# $rail: $count bumps"
  puts "power.sources.$rail = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}

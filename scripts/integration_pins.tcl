# Pin table of one level's final database, as reStructuredText for doc/integration.rst
# usage: PINS_ODB=build/psr_top/results/asap7/psr_top/base/6_final.odb \
#          openroad -no_init -no_splash -exit scripts/integration_pins.tcl

if {![info exists ::env(PINS_ODB)] || ![file isfile $::env(PINS_ODB)]} {
  puts "PINS_ODB must name a final database"
  exit 1
}
read_db $::env(PINS_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / $dbu}]
set die_y [expr {[$die yMax] / $dbu}]

# one group a bus, edge and layer
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bit ""
  if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    puts "$name has [llength $boxes] pin shapes, not one"
    exit 1
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distances [list west $x east [expr {$die_x - $x}] south $y north [expr {$die_y - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set position [expr {$edge in {west east} ? $y : $x}]
  dict lappend groups [list $edge $bus $layer] [list $position $bit]
}

# rows by edge, then along it
set rows {}
dict for {key pins} $groups {
  lassign $key edge bus layer
  set positions [lmap pin $pins { lindex $pin 0 }]
  set bits [lsearch -all -inline -not [lmap pin $pins { lindex $pin 1 }] {}]
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  set label $bus
  if {[llength $bits]} {
    set label "$bus\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
  }
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  if {[llength $pins] == 1} {
    set where [format "%s = %.3f" $axis $low]
  } else {
    set where [format "%s = %.3f to %.3f" $axis $low $high]
  }
  lappend rows [list [lsearch {west south north east} $edge] $low $label $edge $layer $where [llength $pins]]
}

puts ".. list-table:: [$block getName] pins ([format %g $die_x] x [format %g $die_y] um, origin at the lower left corner)"
puts "   :header-rows: 1"
puts "   :widths: 30 10 10 38 12"
puts ""
puts "   * - Pins"
puts "     - Edge"
puts "     - Layer"
puts "     - Position (um)"
puts "     - Count"
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row -> -> label edge layer where count
  puts "   * - ``$label``"
  puts "     - $edge"
  puts "     - $layer"
  puts "     - $where"
  puts "     - $count"
}

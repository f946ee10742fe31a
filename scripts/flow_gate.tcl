# Placed-database gate: macros legal and every supply pin on a supply net.
# Usage: openroad -exit -no_init scripts/flow_gate.tcl  (env: GATE_ODB)

if {![info exists ::env(GATE_ODB)] || ![file exists $::env(GATE_ODB)]} {
  puts "GATE FAIL: no database given in GATE_ODB"
  exit 1
}
read_db $::env(GATE_ODB)

set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set failures 0

proc fail {text} {
  global failures
  puts "GATE FAIL: $text"
  incr failures
}

# macros: placed, inside the die, on the grid, no overlap
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro $name is not placed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "GATE: $count macros checked"

# supply pins
set supply_pins 0
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more supply pins are not on a supply net"
}
if {$supply_pins == 0} {
  fail "no supply pins found"
}
puts "GATE: $supply_pins supply pins checked"

if {$failures > 0} {
  puts "GATE FAIL: $failures problems"
  exit 1
}
puts "GATE PASS"

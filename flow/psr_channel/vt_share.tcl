# SLVT cells with ample setup slack back to LVT, before the final database is written
# Synthesis and repair leave the partition at about a quarter of its cells in SLVT, which is the
# limit. The LVT twin has the same footprint and pins, so the routing stands as it is.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# standard cells as counted for the share: no taps, fill or decap
set cells 0
set candidates {}
set slvt 0
foreach cell [get_cells *] {
  set master_name [get_property $cell ref_name]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master_name] || ![regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour] } {
    continue
  }
  incr cells
  if { $flavour ne "SL" } {
    continue
  }
  incr slvt
  set slack ""
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if { $pin_slack ne "" && ($slack eq "" || $pin_slack < $slack) } {
      set slack $pin_slack
    }
  }
  if { $slack ne "" && $slack > $::env(PSR_VT_SWAP_SLACK) } {
    lappend candidates [list $slack $cell [regsub {_SL$} $master_name _L]]
  }
}
set wanted [expr {$slvt - int(floor($::env(PSR_SLVT_SHARE) / 100.0 * $cells))}]

# The slack is taken once, before any swap, because incremental updates after swapMaster read
# about 30 ps worse than a fresh session on the same database. A path that crosses many
# swapped cells shows in the final report and in sign-off.
set swapped 0
foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$wanted - 1}]] {
  lassign $candidate slack cell lvt_name
  [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $lvt_name]
  incr swapped
}
utl::info FLW 9021 [format "Swapped %d SLVT cells to LVT: SLVT %.1f%% of %d cells, %.1f%% before." \
  $swapped [expr {100.0 * ($slvt - $swapped) / $cells}] $cells [expr {100.0 * $slvt / $cells}]]

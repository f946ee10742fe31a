# Sample input buffers at their pins, then setup repair on the global placement
# Channels 0 and 1 take their samples on the south edge, and the partition's
# sample pins are on its north edge, so each of those nets runs 120 um or more.
# In run t8 the placer put each port's buffer beside the partition, so the long
# wire hung on the port's own driver (a BUFx2 in the constraints), and the
# sample inputs missed setup by up to 382 ps at SS on global routes. Each sample
# port's buffer now stands at its pin as a BUFx12f and is held, so that it
# drives the long wire itself.
set block [ord::get_db_block]
set core [$block getCoreArea]
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set moved 0
foreach port [$block getBTerms] {
  if {![string match smp* [$port getName]]} continue
  set pin_box [$port getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set south [expr {[$pin_box yMin] < ([$core yMin] + [$core yMax]) / 2}]
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    $inst swapMaster $strong
    set y [expr {$south ? [$core yMin] : [$core yMax] - [$strong getHeight]}]
    $inst setLocation [expr {$x - [$strong getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr moved
  }
}
utl::info FLW 886 "$moved sample input buffers at their pins"

# Hold waits for the clock tree, which hangs the SRAM clocks early and removes
# most of the top's hold misses by itself.
estimate_parasitics -placement
repair_timing_helper -setup

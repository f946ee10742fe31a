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

# A repeater at each partition sample pin that its driver reaches over a long wire
# The partition's view limits each data input to 60 ps of slew. In run t13 the
# repair on global routes gave most long sample nets of u_ch0 and u_ch1 a repeater
# near the pin, but judged four of them within the limit on its estimate; their
# detailed routes, driven straight from the south edge over about 140 um, gave 129
# to 188 ps at SS in sign-off (at placement each of them had had a buffer near the
# pin, which a later repair took out). Each sample pin that stands farther than
# PSR_SAMPLE_REPEATER_REACH from its sample port (traced back through buffers) now
# gets a repeater of its own beside the pin, held, so that the limit rests on a
# wire of a few microns and not on an estimate.
proc sample_source {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "NULL" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "NULL" }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}
set reach [expr {int($::env(PSR_SAMPLE_REPEATER_REACH) * [$block getDbUnitsPerMicron])}]
set repeater [[ord::get_db] findMaster $::env(PSR_SAMPLE_REPEATER)]
if {$repeater eq "NULL"} {
  utl::error FLW 887 "repeater cell $::env(PSR_SAMPLE_REPEATER) not found"
}
set repeaters 0
set checked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^smp_(valid|data\[[0-9]+\])$} $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    incr checked
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { lappend drivers $other }
    }
    if {[llength $drivers] != 1} {
      utl::error FLW 888 "[$inst getName]/$pin: [llength $drivers] drivers on [$net getName]"
    }
    set port [sample_source $net]
    if {$port eq "NULL"} {
      utl::error FLW 891 "[$inst getName]/$pin: no sample port found behind [$net getName]"
    }
    lassign [$iterm getAvgXY] found px py
    set port_box [$port getBBox]
    set dx [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set dy [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    if {abs($px - $dx) + abs($py - $dy) <= $reach} continue
    # the repeater's place: outside the partition, at the pin's edge
    set x $px
    set y $py
    set halo [expr {2 * [$block getDbUnitsPerMicron]}]
    set edges [list [expr {abs($py - [$box yMax])}] [expr {abs($py - [$box yMin])}] \
                    [expr {abs($px - [$box xMin])}] [expr {abs($px - [$box xMax])}]]
    switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
      0 { set y [expr {[$box yMax] + $halo}] }
      1 { set y [expr {[$box yMin] - $halo - [$repeater getHeight]}] }
      2 { set x [expr {[$box xMin] - $halo - [$repeater getWidth]}] }
      3 { set x [expr {[$box xMax] + $halo}] }
    }
    set name "sample_rep_[$inst getName]_[regsub -all {[\[\]]} $pin _]"
    set buffer [odb::dbInst_create $block $repeater $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $iterm connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr repeaters
  }
}
if {$checked == 0} {
  utl::error FLW 889 "no partition sample pin found"
}
utl::info FLW 890 "$repeaters of $checked partition sample pins got a repeater"

# Hold waits for the clock tree, which hangs the SRAM clocks early and removes
# most of the top's hold misses by itself.
estimate_parasitics -placement
repair_timing_helper -setup

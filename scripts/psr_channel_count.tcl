# Cell count and utilization of a channel partition stage: every standard cell but taps, fill and decap
read_db $::env(RESULTS_DIR)/$::env(PSR_STAGE).odb
set block [ord::get_db_block]

set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flops 0
set gates 0
set hold_cells 0
set hold_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set type [$master getType]
  set name [$master getName]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { $type == "CORE_WELLTAP" } {
    set tap_area [expr {$tap_area + $area}]
  } elseif { $type == "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name] } {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if { [regexp {^(DFF|SDF|DHL|DLL)} $name] } { incr flops }
    if { [string match ICG* $name] } { incr gates }
    if { [string match *_ASAP7_75t_SL $name] } { incr slvt }

    # Hold repair names its buffers holdN, below the module of the load where there is one.
    if { [regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
}

puts [format "stage %s: cells %d (flops %d, clock gates %d), cell area %.1f um2, taps %.1f um2, macros %.1f um2" \
  $::env(PSR_STAGE) $cells $flops $gates $cell_area $tap_area $macro_area]

if { $cells > 0 } {
  puts [format "hold buffers %d, %.1f um2, %.2f%% of cell area; SLVT %d cells, %.1f%%" \
    $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}] $slvt [expr {100.0 * $slvt / $cells}]]
}

# no core before the floorplan
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if { $core_area > 0 } {
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  puts [format "core %.1f um2, utilization %.1f%%" $core_area $utilization]
}

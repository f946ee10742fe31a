# Hold buffers as a share of one level's standard-cell area

source [file join [file dirname [info script]] measure_load.tcl]

measure_run "hold area" {
  set level [measure_setting MEASURE_LEVEL]
  measure_load_level $level

  # Hold buffers come from OpenROAD's hold repair (hold1, hold2 and so on) and from the
  # partition ECO's own padding (psr_hold_pad_0 and on).
  set pattern {^(hold[0-9]+|psr_hold_pad_[0-9]+)$}
  if {[info exists ::env(MEASURE_HOLD_PATTERN)]} {
    set pattern $::env(MEASURE_HOLD_PATTERN)
  }

  set block [ord::get_db_block]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set pad_count 0
  set cell_count 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    # hierarchical names keep the module path in front of the buffer's own name
    set leaf [lindex [split [$instance getName] /] end]
    if {[regexp $pattern $leaf]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
      if {[string match psr_hold_pad_* $leaf]} {
        incr pad_count
      }
    }
  }
  if {!$cell_count} {
    error "$level has no standard cell"
  }

  puts [format "%s: %d hold buffers (%d ECO pads) of %d cells, %.1f of %.1f um2" \
    $level $hold_count $pad_count $cell_count $hold_area $cell_area]
  measure_result "$level hold buffer area" [expr {100.0 * $hold_area / $cell_area}] 10 max %
}

# SLVT cells as a share of one level's standard cells, by count

source [file join [file dirname [info script]] measure_load.tcl]

measure_run "SLVT share" {
  set level [measure_setting MEASURE_LEVEL]
  measure_load_level $level

  set count [dict create L 0 R 0 SL 0]
  foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      error "cannot tell the threshold of $name ([$instance getName])"
    }
    dict incr count $flavour
  }
  set total [tcl::mathop::+ {*}[dict values $count]]
  if {!$total} {
    error "$level has no standard cell"
  }

  puts [format "%s: %d cells, LVT %d, RVT %d, SLVT %d" $level $total [dict get $count L] [dict get $count R] [dict get $count SL]]
  measure_result "$level SLVT share" [expr {100.0 * [dict get $count SL] / $total}] 25 max %
}

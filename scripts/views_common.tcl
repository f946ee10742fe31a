# Settings and error handling shared by the hand-off sessions

source [file join [file dirname [info script]] measure_load.tcl]

# Runs the body and ends the session: 0 when it finished, 1 on any error.
proc views_run {title body} {
  set start [clock seconds]
  if {[catch {uplevel #0 $body} message]} {
    puts $::errorInfo
    puts "$title: ERROR $message"
    exit 1
  }
  puts "$title: done in [expr {[clock seconds] - $start}] s"
  exit 0
}

proc views_level {} {
  set level [measure_setting VIEWS_LEVEL]
  if {$level ni {psr_channel psr_top}} {
    error "VIEWS_LEVEL must be psr_channel or psr_top, not $level"
  }
  return $level
}

# corner names as the libraries spell them
proc views_corner {} {
  set corner [string toupper [measure_setting VIEWS_CORNER]]
  if {$corner ni {SS TT FF}} {
    error "VIEWS_CORNER must be ss, tt or ff, not $corner"
  }
  return $corner
}

proc views_mode {} {
  set mode [measure_setting VIEWS_MODE]
  if {$mode ni {func shift capture}} {
    error "VIEWS_MODE must be func, shift or capture, not $mode"
  }
  return $mode
}

# The hand-off files give times in ps, as the kit's libraries do.
proc views_check_units {} {
  set scale [sta::unit_scale time]
  if {abs($scale - 1e-12) > 1e-15} {
    error "the session's time unit is $scale s, not 1 ps"
  }
}

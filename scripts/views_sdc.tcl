# One mode's SDC of one level, written out from the project's constraints on the final database

source [file join [file dirname [info script]] views_common.tcl]

views_run "sdc" {
  set level [views_level]
  set mode [views_mode]
  set output [measure_setting VIEWS_OUTPUT]

  # The hand-off takes the sign-off form of the constraints, so no switch of a flow session
  # (PSR_SCAN_EN_FREE and the like) may reach them.
  foreach name [array names ::env PSR_*] {
    unset ::env($name)
  }

  # The constraints place the port budgets at the register nearest the mean clock arrival,
  # so the tree is timed with its extracted wires first, at SS as in sign-off.
  measure_load_level $level SS $mode
  views_check_units

  set draft $output.draft
  write_sdc -no_timestamp $draft
  set stream [open $draft]
  set body [read $stream]
  close $stream
  file delete $draft

  set stream [open $output w]
  puts $stream "# $level, mode $mode: written by write_sdc (scripts/views_sdc.tcl) from"
  puts $stream "# constraints/${level}_$mode.sdc on the final database with its extracted parasitics"
  puts $stream "# at SS. Times in ps, loads in fF. Port delays count from the clock arrival at the"
  puts $stream "# -reference_pin register, the one nearest the mean arrival of the level's registers."
  puts -nonewline $stream $body
  close $stream
  measure_file $output
}

# The hand-off read back in sta from its own files: netlist, parasitics, timing views and one mode's SDC

source [file join [file dirname [info script]] views_common.tcl]

views_run "readback" {
  set level [views_level]
  set mode [views_mode]
  set folder [measure_setting VIEWS_DIR]

  measure_quiet_liberty
  foreach file [measure_libraries SS] {
    read_liberty $file
  }
  if {$level eq "psr_top"} {
    read_liberty [measure_file $folder/psr_channel_ss.lib]
  }
  read_verilog [measure_file $folder/$level.v]
  link_design $level
  views_check_units

  # Every loaded net must find its parasitics under the netlist's names.
  measure_read_spef $folder/${level}_ss.spef $level
  measure_check_parasitics

  # A reference pin or object that the netlist does not hold stops the read.
  read_sdc [measure_file $folder/${level}_$mode.sdc]
  if {[llength [all_clocks]] == 0} {
    error "${level}_$mode.sdc defines no clock"
  }
  report_wns
  report_worst_slack -max
  report_worst_slack -min

  # Every corner's model must at least parse.
  foreach corner {ss tt ff} {
    read_liberty [measure_file $folder/${level}_$corner.lib]
  }
}

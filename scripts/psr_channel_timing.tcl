# Timing of a placed channel partition at one corner, ideal clocks
source $::env(PSR_ROOT)/scripts/psr_channel_load.tcl
set corner $::env(CORNERS)
set report $::env(REPORTS_DIR)/timing_$::env(PSR_STAGE)_$corner.rpt

proc section { title } {
  upvar report report
  set channel [open $report a]
  puts $channel "\n==== $title"
  close $channel
}

file delete $report
section "summary ($corner, $mode)"
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

section "setup: worst endpoints"
report_checks -path_delay max -group_path_count 60 -endpoint_path_count 1 -format end >> $report

section "setup: worst paths"
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report

section "setup: register to register only"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report

section "hold: worst endpoints"
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end >> $report

section "hold: sample pins"
report_checks -path_delay min -from [get_ports {smp_valid smp_data[*]}] -group_path_count 5 \
  -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -from [get_ports {smp_valid smp_data[*]}] -fields {fanout cap slew} -digits 1 >> $report

section "hold: other inputs and outputs"
report_checks -path_delay min -from [all_inputs -no_clocks] -group_path_count 5 -format end >> $report
report_checks -path_delay min -to [all_outputs] -group_path_count 5 -format end >> $report

puts "Wrote $report"

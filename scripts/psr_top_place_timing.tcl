# psr_top timing at placement: setup at SS, hold at FF, ideal clocks, placement parasitics
# usage: PSR_TOP_ODB=... PSR_CHANNEL_SLOW_LIB=... PSR_CHANNEL_FAST_LIB=... \
#   openroad -exit scripts/psr_top_place_timing.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set library $platform/lib/NLDM

# libraries by corner
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib
        SIMPLE_*_211120.lib.gz} {
      set pattern [string map [list * ${vt}VT_${code}_nldm] $group]
      read_liberty -corner $corner [glob $library/asap7sc7p5t_$pattern]
    }
  }
  read_liberty -corner $corner $::env(PSR_CHANNEL_[string toupper $corner]_LIB)
  read_liberty -corner $corner $library/fakeram_256x128.lib
  read_liberty -corner $corner $library/fakeram7_256x256.lib
}

read_db $::env(PSR_TOP_ODB)
read_sdc constraints/psr_top_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# summary
foreach {corner side label} {slow max "setup SS" fast min "hold FF"} {
  puts [format "%s: WNS %.1f ps, TNS %.1f ps" $label [worst_slack -corner $corner -$side] \
    [total_negative_slack -corner $corner -$side]]
}
set worst [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -unique_paths_to_endpoint] {
  set clock [get_property $path endpoint_clock]
  set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
  set slack [get_property $path slack]
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
}
dict for {name slack} $worst {
  puts [format "setup SS, worst path captured by %s: %.1f ps" $name $slack]
}

# worst paths
report_checks -corner slow -path_delay max -group_path_count 5 -format end -digits 1
report_checks -corner slow -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -corner fast -path_delay min -group_path_count 5 -format end -digits 1

# samples
# The sample ports go straight to the partitions, so their hold is the top's
# buffers and wire against the partition's hold requirement.
# Each search frees the paths of the one before, so values are read right away.
foreach channel {0 1 2 3} {
  set ports [get_ports smp${channel}_*]
  set early [lindex [find_timing_paths -from $ports -path_delay min -corner fast -group_path_count 1] 0]
  set hold_slack [get_property $early slack]
  set hold_arrival [get_property [lindex [get_property $early points] end] arrival]
  set hold_pin [get_full_name [get_property $early endpoint]]
  set late [lindex [find_timing_paths -from $ports -path_delay max -corner slow -group_path_count 1] 0]
  set setup_slack [get_property $late slack]
  puts [format "smp%d: hold FF slack %.1f ps (arrival %.1f ps at %s), setup SS slack %.1f ps" $channel \
    $hold_slack $hold_arrival $hold_pin $setup_slack]
}
report_checks -corner fast -path_delay min -from [get_ports {smp*}] -digits 1
report_checks -corner slow -path_delay max -from [get_ports {smp*}] -digits 1

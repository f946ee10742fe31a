# Abstract of the channel partition for the top: LEF, and the raw Liberty models for the one corner loaded
set ::env(PSR_ABSTRACT_VIEW) 1
source $::env(PSR_ROOT)/scripts/psr_channel_load.tcl
set corner $::env(CORNERS)
set folder $::env(PSR_ABSTRACT_DIR)

# The model must not include the clock's source latency.
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The model's check arcs are scalar, so each holds for one input slew only. Two raw models are
# written: setup arcs at the slew limit that the top must meet at every data input, hold arcs at
# a sharp edge, each the worse end of what the top may deliver. The second session
# (psr_channel_model.tcl) merges them, adds on-chip variation, which write_timing_model leaves
# out, and writes the limit into the view as each input's max_transition.
source $::env(PSR_ROOT)/scripts/psr_channel_model_common.tcl
file mkdir $folder/raw
set slew_inputs [channel_model_slew_inputs]
set_input_transition $channel_model_input_slew_limit $slew_inputs
write_timing_model -scene $corner $folder/raw/psr_channel_${corner}_setup.lib

# Setup slack of each boundary edge against the partition's own port budgets, in this session as
# the setup model sees the pins (60 ps input slew, the constraints' derates and uncertainty). The
# model session adds the room above zero to the arcs of the top's flow view, so that the top's
# flow is held to the budgets (psr_channel_model.tcl).
set stream [open $folder/raw/psr_channel_${corner}_budget_slack.txt w]
foreach port [concat $slew_inputs [channel_model_outputs]] {
  set name [get_name $port]
  set side [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_$side $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      puts $stream [format "%s %s %.3f" $name $edge [sta::time_sta_ui [[lindex $ends 0] slack]]]
    }
  }
}
close $stream

# Hold required time at each output edge against the partition's own min budgets: the earliest
# time, from the clk pin, at which the partition promises to change the output (the mean register
# arrival, the hold uncertainty and the budget). The model session floors the min view's
# clock-to-output arcs at it (psr_channel_model.tcl), so that the top's hold repair is held to
# the budget and not to the partition's own, later, outputs.
set stream [open $folder/raw/psr_channel_${corner}_budget_hold.txt w]
foreach port [channel_model_outputs] {
  set name [get_name $port]
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      continue
    }
    set required [sta::time_sta_ui [[lindex $ends 0] data_required_time]]
    if {abs($required) > 1e9} {
      close $stream
      utl::error FLW 9058 "output $name ($edge) has no hold requirement against a min budget"
    }
    puts $stream [format "%s %s %.3f" $name $edge $required]
  }
}
close $stream
set_input_transition 0 $slew_inputs
write_timing_model -scene $corner $folder/raw/psr_channel_${corner}_hold.lib
if { [info exists ::env(PSR_ABSTRACT_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $folder/psr_channel.lef
}

# Mean insertion to the port registers, for the top's branch balance
# Registers that a data input reaches or that reach a data output; the scan and
# clock ports are left out. Measured from the clk pin at this corner, as the
# model's arcs are.
set data_inputs [get_ports -filter "direction == input"]
set data_outputs [get_ports -filter "direction == output"]
set inputs {}
foreach port $data_inputs {
  if {![string match scan* [get_name $port]] && [get_name $port] ne "clk"} { lappend inputs $port }
}
set outputs {}
foreach port $data_outputs {
  if {![string match scan* [get_name $port]]} { lappend outputs $port }
}
set port_registers [concat \
  [get_cells -quiet -of_objects [get_fanout -from $inputs -flat -endpoints_only]] \
  [get_cells -quiet -of_objects [get_fanin -to $outputs -flat -startpoints_only]]]
set total 0.0
set count 0
foreach cell [lsort -unique $port_registers] {
  if {![string match SDFH* [get_property $cell ref_name]]} { continue }
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} { continue }
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} {
  utl::error FLW 9009 "no clocked port register found at $corner"
}
set stream [open $folder/psr_channel_$corner.insertion w]
puts $stream [format "port_register_insertion_ps %.1f" [expr {$total / $count}]]
close $stream
utl::info FLW 9015 [format "%d port registers, mean clk insertion %.1f ps at %s" $count [expr {$total / $count}] $corner]

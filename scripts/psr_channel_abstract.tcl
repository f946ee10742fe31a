# Abstract of the channel partition for the top: LEF, and Liberty for the one corner loaded
set ::env(PSR_ABSTRACT_VIEW) 1
source $::env(PSR_ROOT)/scripts/psr_channel_load.tcl
set corner $::env(CORNERS)
set folder $::env(PSR_ABSTRACT_DIR)

# The model must not include the clock's source latency.
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $folder/psr_channel_$corner.lib
if { [info exists ::env(PSR_ABSTRACT_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $folder/psr_channel.lef
}

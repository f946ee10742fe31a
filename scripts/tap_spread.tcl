# Clock arrival at the four partition clock pins of the routed top, one corner a session

source [file join [file dirname [info script]] measure_load.tcl]

measure_run "tap spread" {
  set corner [measure_corner]
  measure_load_level psr_top $corner func

  set taps [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == psr_channel" *] -filter "name == clk"]
  if {[llength $taps] != 4} {
    error "found [llength $taps] partition clk pins, not 4"
  }

  set late {}
  set early {}
  foreach tap $taps {
    set name [get_full_name $tap]
    if {[lmap clock [get_property $tap clocks] { get_name $clock }] ne "clk"} {
      error "$name is not reached by clk alone"
    }
    dict set late $name [get_property $tap arrival_max_rise]
    dict set early $name [get_property $tap arrival_min_rise]
    puts [format "%-12s %s late %8.2f ps  early %8.2f ps" $name $corner [dict get $late $name] [dict get $early $name]]
  }

  foreach side {late early} {
    set times [dict values [set $side]]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    measure_result "tap spread $corner $side" $spread 25 max ps
  }
}

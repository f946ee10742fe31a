# Insertion delay and skew at one level's registers, or at all registers of both levels flat

source [file join [file dirname [info script]] measure_load.tcl]

measure_run "clock report" {
  set corner [measure_corner]
  set level [measure_setting MEASURE_LEVEL]
  if {$level eq "flat"} {
    measure_load_flat $corner
    measure_constrain psr_top func
  } else {
    measure_load_level $level $corner func
  }

  # The SDC's driving cell on clk lies outside the tree, so insertion counts from the arrival
  # at the port net's nearest load.
  set origin {}
  foreach pin [get_fanout -from [get_ports clk] -flat -pin_levels 1] {
    if {[llength [get_pins -quiet [get_full_name $pin]]]} {
      lappend origin [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $origin]} {
    error "the clk port drives nothing"
  }
  set origin [tcl::mathfunc::min {*}$origin]
  puts [format "%s %s: arrival at the clk port's nearest load %.2f ps" $level $corner $origin]

  # late arrival of the rising edge at every register, by clock
  set arrivals {}
  set unclocked {}
  foreach pin [measure_register_clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $clocks]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {[llength $clocks] > 1} {
      error "[get_full_name $pin] is reached by [join $clocks {, }]"
    }
    dict lappend arrivals $clocks [list [expr {[get_property $pin arrival_max_rise] - $origin}] [get_full_name $pin]]
  }
  if {![dict exists $arrivals clk]} {
    error "clk reaches no register"
  }
  if {[llength $unclocked]} {
    error "no clock reaches [llength $unclocked] registers ([lrange $unclocked 0 2])"
  }

  set insertion_limit {clk 600 axi_clk 700}
  dict for {clock pins} $arrivals {
    if {![dict exists $insertion_limit $clock]} {
      error "$clock has no insertion limit"
    }
    set sorted [lsort -real -index 0 $pins]
    lassign [lindex $sorted end] latest latest_pin
    lassign [lindex $sorted 0] earliest earliest_pin
    puts [format "%s %s %s: %d registers, insertion %.2f to %.2f ps" $level $corner $clock [llength $pins] $earliest $latest]
    measure_result "$level $clock insertion $corner" $latest [dict get $insertion_limit $clock] max ps $latest_pin
    if {$clock eq "clk"} {
      measure_result "$level clk skew $corner" [expr {$latest - $earliest}] 100 max ps "$earliest_pin to $latest_pin"
    }
  }
}

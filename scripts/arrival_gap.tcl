# Mean clock arrival at the top's boundary flops against the partitions' port flops, flat, one corner a session

source [file join [file dirname [info script]] measure_load.tcl]

# the register clock pin of a standard-cell flop, or nothing for any other cell
proc flop_clock_pin {cell} {
  if {![string match "*_ASAP7_75t_*" [get_property $cell ref_name]]} {
    return {}
  }
  return [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
}

measure_run "arrival gap" {
  set corner [measure_corner]
  set partitions [measure_load_flat $corner]
  measure_constrain psr_top func

  # Flops on each side of every partition pin but the clock and scan pins, found through the
  # buffers on the pin's nets. A pin without a flop on the top's side (samples, ties) is left out.
  set top_flops {}
  set port_flops {}
  set skipped 0
  foreach partition $partitions {
    set prefix "[get_full_name $partition]/"
    foreach pin [get_pins -of_objects $partition] {
      if {[regexp {^(clk|scan_)} [string range [get_full_name $pin] [string length $prefix] end]]} {
        continue
      }
      set cells [concat [get_fanin -to $pin -flat -only_cells -startpoints_only] \
        [get_fanout -from $pin -flat -only_cells -endpoints_only]]
      set outside {}
      set inside {}
      foreach cell $cells {
        set clock_pin [flop_clock_pin $cell]
        if {![llength $clock_pin]} {
          continue
        }
        if {[string first $prefix [get_full_name $cell]] == 0} {
          lappend inside [get_full_name $clock_pin]
        } else {
          lappend outside [get_full_name $clock_pin]
        }
      }
      if {![llength $outside]} {
        incr skipped
        continue
      }
      foreach name $outside {
        dict set top_flops $name 1
      }
      foreach name $inside {
        dict set port_flops $name 1
      }
    }
  }
  if {![dict size $top_flops] || ![dict size $port_flops]} {
    error "found [dict size $top_flops] top boundary flops and [dict size $port_flops] partition port flops"
  }
  puts [format "%d top boundary flops, %d partition port flops, %d partition pins without a top flop" \
    [dict size $top_flops] [dict size $port_flops] $skipped]

  foreach side {late early} property {arrival_max_rise arrival_min_rise} {
    foreach group {top_flops port_flops} {
      set sum 0.0
      foreach name [dict keys [set $group]] {
        set sum [expr {$sum + [get_property [get_pins $name] $property]}]
      }
      set mean($group) [expr {$sum / [dict size [set $group]]}]
    }
    puts [format "%s %s mean arrival: top boundary flops %.2f ps, partition port flops %.2f ps" \
      $corner $side $mean(top_flops) $mean(port_flops)]
    measure_result "arrival gap $corner $side" [expr {abs($mean(top_flops) - $mean(port_flops))}] 30 max ps
  }
}

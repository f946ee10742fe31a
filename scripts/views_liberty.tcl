# Timing model of one level at one corner, the only corner loaded in the session

source [file join [file dirname [info script]] views_common.tcl]

views_run "liberty" {
  set level [views_level]
  set corner [views_corner]
  set sdc [measure_file [measure_setting VIEWS_SDC]]
  set output [measure_setting VIEWS_OUTPUT]

  measure_load_level $level $corner
  views_check_units
  measure_read_spef [measure_level_setting $level SPEF_$corner] $level
  measure_check_parasitics

  # The model reads the functional SDC of the hand-off with two changes. Driving cells go,
  # since the model would count them into every arc from an input. A clock generated inside
  # the level has no pin of the model to refer to, and its ports would get no arcs at all,
  # so its registers are timed on the master through the gate (axi_clk is clk through the
  # AXI clock gate). Deleting the clock in the session instead crashes OpenSTA, which does
  # not survive the removal of input delays that have a reference pin.
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set masters {}
  foreach {-> name port} [regexp -all -inline -line {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$} $text] {
    dict set masters $port $name
  }
  set folded {}
  foreach {-> name port} [regexp -all -inline -line {^create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\]} $text] {
    if {![dict exists $masters $port]} {
      error "the source of $name, port $port, has no clock"
    }
    dict set folded $name [dict get $masters $port]
  }
  set kept {}
  foreach line [split $text \n] {
    if {[string match {set_driving_cell *} $line]} {
      continue
    }
    dict for {name master} $folded {
      if {[string match "create_generated_clock -name $name *" $line]
          || $line eq "set_propagated_clock \[get_clocks {$name}\]"
          || ([regexp {^set_clock_uncertainty .* (\S+)$} $line -> object] && $object eq $name)} {
        set line ""
      }
      set line [string map [list "\[get_clocks {$name}\]" "\[get_clocks {$master}\]"] $line]
      if {[regexp "\\m$name\\M" $line]} {
        error "cannot time $name as $master in the line: $line"
      }
    }
    lappend kept $line
  }
  set draft [file tempfile draft_path views.sdc]
  puts $draft [join $kept \n]
  close $draft
  read_sdc $draft_path
  file delete $draft_path
  puts "read [file tail $sdc] without driving cells, generated clocks timed as their masters: $folded"

  # The model must not include the clock's source latency.
  set_clock_latency -source 0 [all_clocks]

  # write_timing_model takes arrivals that only a timing update fills in. Without one, the
  # partition's clock-to-output arcs came out about 27 ps short of the timed paths.
  report_wns
  report_worst_slack -max
  report_worst_slack -min

  write_timing_model -library_name [string tolower ${level}_$corner] -cell_name $level $output
  measure_file $output
}

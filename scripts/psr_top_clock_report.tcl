# psr_top clock figures on the routed layout, one corner a session
# usage: PSR_TOP_ODB=... PSR_TOP_SPEF=... PSR_CORNER=slow|fast PSR_CHANNEL_LIB=... \
#   openroad -no_init -exit scripts/psr_top_clock_report.tcl
# Exits with an error when a figure misses its budget or cannot be measured.

set tap_spread_limit 25.0
set tap_insertion_limit 250.0
set boundary_gap_limit 30.0
set core_insertion_limit 600.0
set axi_insertion_limit 700.0

foreach name {PSR_TOP_ODB PSR_TOP_SPEF PSR_CORNER PSR_CHANNEL_LIB} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
foreach name {PSR_TOP_ODB PSR_TOP_SPEF PSR_CHANNEL_LIB} {
  if {![file readable $::env($name)]} { error "$::env($name) cannot be read" }
}
set corner $::env(PSR_CORNER)
set code [dict get {slow SS fast FF} $corner]

# libraries
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set library $platform/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib
      SIMPLE_*_211120.lib.gz} {
    read_liberty [glob $library/asap7sc7p5t_[string map [list * ${vt}VT_${code}_nldm] $group]]
  }
}
read_liberty $::env(PSR_CHANNEL_LIB)
read_liberty $library/fakeram_256x128.lib
read_liberty $library/fakeram7_256x256.lib

# layout and constraints
read_db $::env(PSR_TOP_ODB)
set ::clock_tree_built 1
read_sdc constraints/psr_top_func.sdc
read_spef $::env(PSR_TOP_SPEF)
sta::worst_slack_cmd max

proc exact {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Latest rising arrival of a clock at a pin, in ps, or empty
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_clock]} continue
    if {$path_clock ne $clock} continue
    set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  return $latest
}

# min, mean and max over the pins that the clock reaches
proc spread {pins clock} {
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock]
    if {$arrival ne ""} { lappend values $arrival }
  }
  if {![llength $values]} { error "$clock reaches none of [llength $pins] pins" }
  set sum [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] [llength $values]]
}

# The partition's view gives its own insertion as the shortest clock tree path.
proc view_insertion {liberty} {
  set file [open $liberty]
  set state pin
  while {[gets $file line] >= 0} {
    switch $state {
      pin { if {[regexp {^\s*pin\("?clk"?\)} $line]} { set state arc } }
      arc {
        if {[regexp {^\s*pin\(} $line]} break
        if {[regexp {timing_type\s*:\s*min_clock_tree_path} $line]} { set state value }
      }
      value {
        if {[regexp {values\("\s*([-0-9.eE]+)} $line -> value]} {
          close $file
          return $value
        }
      }
    }
  }
  close $file
  error "$liberty gives no min_clock_tree_path on clk"
}

set failures 0
proc judge {label value limit} {
  upvar #0 failures failures
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "%-4s %-48s %8.1f ps (limit %.0f)" $verdict $label $value $limit]
}

# partition taps
set partitions [get_cells -filter "ref_name == psr_channel" *]
if {[llength $partitions] != 4} { error "expected 4 partitions, found [llength $partitions]" }
set taps {}
foreach partition $partitions {
  set pin [get_pins [exact [get_full_name $partition]]/clk]
  set arrival [clock_arrival $pin clk]
  if {$arrival eq ""} { error "clk does not reach [get_full_name $pin]" }
  puts [format "tap %-12s %8.1f ps" [get_full_name $pin] $arrival]
  lappend taps $arrival
}
set tap_min [tcl::mathfunc::min {*}$taps]
set tap_max [tcl::mathfunc::max {*}$taps]
set tap_mean [expr {[tcl::mathop::+ {*}$taps] / 4.0}]

# top registers, without the partitions and SRAMs
set core_pins {}
set axi_pins {}
foreach pin [all_registers -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {$ref eq "psr_channel" || [string match fakeram* $ref]} continue
  if {[clock_arrival $pin axi_clk] ne ""} { lappend axi_pins $pin } else { lappend core_pins $pin }
}
lassign [spread $core_pins clk] core_min core_mean core_max core_count
lassign [spread $axi_pins axi_clk] axi_min axi_mean axi_max axi_count

# boundary flops against the partitions' port flops
set partition_inputs {}
set partition_outputs {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects $partition] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk" || [string match scan* $name]} continue
    if {[get_property $pin direction] eq "input"} { lappend partition_inputs $pin } else { lappend partition_outputs $pin }
  }
}
set boundary {}
foreach pin [concat [get_fanin -to $partition_inputs -flat -startpoints_only] \
    [get_fanout -from $partition_outputs -flat -endpoints_only]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne "" && [string match SDFH* [get_property $cell ref_name]]} {
    lappend boundary [get_full_name $cell]/CLK
  }
}
set boundary [lmap name [lsort -unique $boundary] {get_pins [exact $name]}]
lassign [spread $boundary clk] boundary_min boundary_mean boundary_max boundary_count
set partition_insertion [view_insertion $::env(PSR_CHANNEL_LIB)]
set port_flops [expr {$tap_mean + $partition_insertion}]

puts ""
puts "corner $corner"
puts [format "partition taps: %.1f to %.1f ps, mean %.1f ps" $tap_min $tap_max $tap_mean]
puts [format "core registers (%d): %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  $core_count $core_min $core_max $core_mean [expr {$core_max - $core_min}]]
puts [format "AXI registers (%d): %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  $axi_count $axi_min $axi_max $axi_mean [expr {$axi_max - $axi_min}]]
puts [format "partition port flops (tap mean + view insertion %.1f ps): %.1f ps" $partition_insertion $port_flops]
puts [format "top boundary flops (%d): %.1f to %.1f ps, mean %.1f ps" \
  $boundary_count $boundary_min $boundary_max $boundary_mean]
puts [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts ""
judge "tap spread" [expr {$tap_max - $tap_min}] $tap_spread_limit
judge "clk pin to partition tap, latest" $tap_max $tap_insertion_limit
judge "boundary flops against port flops, mean gap" [expr {abs($boundary_mean - $port_flops)}] $boundary_gap_limit
judge "core insertion to top registers, latest" $core_max $core_insertion_limit
judge "AXI insertion, latest" $axi_max $axi_insertion_limit
if {$failures} { error "$failures clock figures miss their budgets at $corner" }

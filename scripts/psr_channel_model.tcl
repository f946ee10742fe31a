# Timing view of the channel partition, second session, one corner: merges the two raw models of
# psr_channel_abstract.tcl and adds on-chip variation to their arcs.
#
# write_timing_model takes no timing derate into its arcs (a model written with the partition's
# 5% derates and one written with none are the same), while the flat design pays the derate on the
# partition's own part of every boundary path. This session times each boundary path of the
# partition from an input at the clock edge (or to an output) twice, with the constraints' derates
# and with none, and adds the difference to the arcs:
#   setup arc of an input:  + (slack without derate - slack with derate), worst path from that edge
#   hold arc of an input:   + (hold slack without derate - hold slack with derate)
#   clock-to-output delay:  + (arrival with derate - arrival without), latest path to that edge, or
#                           + (earliest arrival with derate - latest without) where the corner's
#                           view takes the earliest path
# The model has one clock-to-output table for max and min, written from the latest path. The view of
# each corner takes it from the path that binds there (channel_model_output_path): at the slow and
# typical corners the latest path with the late derate, for setup; at the fast corner the earliest
# path with the early derate, for hold (on run t13, whose fast view had the latest path with the
# late derate, the top's hold repair saw the partition's outputs 15 ps late and flat timing missed
# hold by 15.2 ps). The other check at each corner is left to flat timing.
#
# At the corners in channel_model_budget_corners a second view, for the top's flow only, goes to
# budget/: each setup arc and each clock-to-output arc also takes the room that the partition has
# above its own port budget at that edge (the abstract session's setup slack against the budgets,
# when positive). The top's flow times the boundary paths through the view and stops at zero
# slack, so with the plain view it could use more than a pin's budget wherever the partition had
# room inside (run t15: 693.7 ps of a 640 ps link input budget while flat timing was met). With
# this view a boundary path meets timing in the flow only within its budget; sign-off and flat
# timing keep the plain view and the netlist.
#
# At the corners in channel_model_min_corners a third view, min/, is read by the top's repair
# sessions for min (hold) analysis only: its clock-to-output arcs follow the earliest path with
# the early derate, floored at each output edge's hold requirement against the partition's own
# min budget (the abstract session's required time). The view's one table serves max and min, so
# the slow and budget views, which follow the latest path, give the top's hold repair at SS
# outputs that change 150 to 280 ps too late (c12): on run t17 with c12 the top needed u_ch0's sum_data[90]
# held 66.2 ps after the mean where the budget gives 60 (flat hold was met only because the
# partition holds it 71.2 ps). With the min view the top's hold repair sees each output change
# at the budget, or earlier where the partition's own path is earlier.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PSR_ROOT)/scripts/psr_channel_model_common.tcl
read_db $::env(RESULTS_DIR)/$::env(PSR_STAGE).odb
set corner $::env(CORNERS)
set folder $::env(PSR_ABSTRACT_DIR)

source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$::env(PSR_STAGE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Clock and function as the abstract session sees them: clk from its pin with no source latency,
# propagated once the tree exists, the functional mode's scan enable.
create_clock -name clk -period 1000 [get_ports clk]
if { [regexp {^[456]_} $::env(PSR_STAGE)] } {
  set_propagated_clock [get_clocks clk]
}
set_case_analysis 0 [get_ports scan_en]
set inputs [channel_model_slew_inputs]
set outputs [channel_model_outputs]
set_input_transition $channel_model_input_slew_limit $inputs
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
set_load 10 $outputs

# The derates are the constraints' own lines, so that they cannot drift apart.
set derate_lines {}
set stream [open $::env(PSR_ROOT)/constraints/psr_channel_common.tcl]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_timing_derate\s} $line]} { lappend derate_lines $line }
}
close $stream
if {[llength $derate_lines] < 4} {
  utl::error FLW 9040 "found [llength $derate_lines] set_timing_derate lines in the partition's constraints, expected 4 or more"
}

# {port,edge,check value}: setup and hold slack from an input edge, arrival at an output edge, in ps
proc channel_model_measure {inputs outputs} {
  set found {}
  foreach port $inputs {
    set name [get_name $port]
    foreach edge {rise fall} {
      foreach check {setup hold} delay {max min} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
          dict set found $name,$edge,$check [sta::time_sta_ui [[lindex $ends 0] slack]]
        }
      }
    }
  }
  foreach port $outputs {
    set name [get_name $port]
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        dict set found $name,$edge,arrival [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
      }
      set ends [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        dict set found $name,$edge,early [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
      }
    }
  }
  return $found
}

foreach line $derate_lines { eval $line }
set derated [channel_model_measure $inputs $outputs]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
foreach lib_cell [get_lib_cells -quiet */fakeram_256x128] {
  set_timing_derate -early 1.0 -cell_delay $lib_cell
  set_timing_derate -late 1.0 -cell_delay $lib_cell
}
set plain [channel_model_measure $inputs $outputs]
if {[lsort [dict keys $derated]] ne [lsort [dict keys $plain]]} {
  utl::error FLW 9041 "the derated and plain sessions timed different boundary paths"
}

# the added margin for each arc, in ps
set output_path [dict get $channel_model_output_path $corner]
set margin {}
dict for {key value} $derated {
  lassign [split $key ,] name edge check
  set base [dict get $plain $key]
  switch $check {
    setup - hold { set add [expr {$base - $value}] }
    early { continue }
    arrival {
      if {$output_path eq "earliest"} {
        # the earliest path with the early derate, against the model's latest path without derate
        set add [expr {[dict get $derated $name,$edge,early] - $base}]
        if {$add > 0} {
          utl::error FLW 9051 [format "the earliest path to %s (%s) is later than the latest by %.2f ps" $name $edge $add]
        }
        dict set margin $key $add
        continue
      }
      set add [expr {$value - $base}]
    }
  }
  if {$add < 0} {
    utl::error FLW 9042 [format "derate reduces the %s margin of %s (%s) by %.2f ps" $check $name $edge $add]
  }
  dict set margin $key $add
}

# Merge: setup arcs and every other line from the setup model, hold arcs from the hold model.
proc channel_model_read {path} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  return $lines
}
set setup_lines [channel_model_read $folder/raw/psr_channel_${corner}_setup.lib]
set hold_lines [channel_model_read $folder/raw/psr_channel_${corner}_hold.lib]
if {[llength $setup_lines] != [llength $hold_lines]} {
  utl::error FLW 9043 "the raw models differ in length ([llength $setup_lines] and [llength $hold_lines] lines)"
}
# Room above the port budgets, for the flow view: {pin,edge,setup|arrival} -> ps, zero or more
set budget_view [expr {$corner in $channel_model_budget_corners}]
set budget_room {}
if {$budget_view} {
  set slack_file $folder/raw/psr_channel_${corner}_budget_slack.txt
  if {![file exists $slack_file]} {
    utl::error FLW 9052 "no budget slack file $slack_file from the abstract session"
  }
  set stream [open $slack_file]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {![regexp {^(\S+) (rise|fall) (-?[0-9.]+)$} $line -> name edge slack]} {
      close $stream
      utl::error FLW 9053 "unparsed budget slack line '$line' in $slack_file"
    }
    set check [expr {$name in [lmap port $inputs { get_name $port }] ? "setup" : "arrival"}]
    dict set budget_room $name,$edge,$check [expr {max(0.0, $slack)}]
  }
  close $stream
  if {![dict size $budget_room]} {
    utl::error FLW 9054 "$slack_file gives no budget slack"
  }
}
# Floor of each output edge for the min view: the hold required time against the partition's min
# budget, from the abstract session
set min_view [expr {$corner in $channel_model_min_corners}]
set min_floor {}
if {$min_view} {
  set floor_file $folder/raw/psr_channel_${corner}_budget_hold.txt
  if {![file exists $floor_file]} {
    utl::error FLW 9063 "no output hold requirement file $floor_file from the abstract session"
  }
  set stream [open $floor_file]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {![regexp {^(\S+) (rise|fall) (-?[0-9.]+)$} $line -> name edge required]} {
      close $stream
      utl::error FLW 9064 "unparsed hold requirement line '$line' in $floor_file"
    }
    dict set min_floor $name,$edge,arrival $required
  }
  close $stream
  if {![dict size $min_floor]} {
    utl::error FLW 9065 "$floor_file gives no hold requirement"
  }
}
set input_names [lmap port $inputs { get_name $port }]
set min_out {}
set min_used {}
set min_floored 0
set min_entries 0
set out {}
set budget_out {}
set budget_used {}
set pin ""
set type ""
set table ""
set used {}
set limits 0
foreach setup_line $setup_lines hold_line $hold_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $setup_line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*bus\(} $setup_line]} {
    set pin ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $setup_line -> type]} {
  } elseif {[regexp {^\s*(\w+)\((scalar|\w+)\)\s*\{} $setup_line -> table]} {
  }
  if {![regexp {^\s*values\(} $setup_line]} {
    if {$setup_line ne $hold_line} {
      utl::error FLW 9044 "the raw models differ outside their values: '$setup_line' and '$hold_line'"
    }
    lappend out $setup_line
    lappend budget_out $setup_line
    lappend min_out $setup_line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;} $setup_line -> indent] && $pin in $input_names} {
      lappend out "${indent}max_transition : $channel_model_input_slew_limit;"
      lappend budget_out "${indent}max_transition : $channel_model_input_slew_limit;"
      lappend min_out "${indent}max_transition : $channel_model_input_slew_limit;"
      incr limits
    }
    continue
  }
  if {![regexp {^(\s*)values\("([^"]*)"\);\s*$} $setup_line -> indent numbers]} {
    utl::error FLW 9045 "unparsed values line for pin $pin: '$setup_line'"
  }
  switch -glob -- $type,$table {
    setup_*,rise_constraint { set key $pin,rise,setup }
    setup_*,fall_constraint { set key $pin,fall,setup }
    hold_*,rise_constraint { set key $pin,rise,hold }
    hold_*,fall_constraint { set key $pin,fall,hold }
    rising_edge,cell_rise { set key $pin,rise,arrival }
    rising_edge,cell_fall { set key $pin,fall,arrival }
    rising_edge,*_transition -
    min_clock_tree_path,* -
    max_clock_tree_path,* { set key "" }
    default { utl::error FLW 9046 "arc $type/$table of pin $pin is not handled" }
  }
  if {$key eq ""} {
    lappend out $setup_line
    lappend budget_out $setup_line
    lappend min_out $setup_line
    continue
  }
  if {![dict exists $margin $key]} {
    utl::error FLW 9047 "pin $pin has a $type arc ($table) but no timed path from or to that edge"
  }
  if {[string match hold_* $type]} {
    regexp {^(\s*)values\("([^"]*)"\);\s*$} $hold_line -> indent numbers
  }
  set add [dict get $margin $key]
  set values [lmap number [split $numbers ,] { format %.5f [expr {[string trim $number] + $add}] }]
  lappend out "${indent}values(\"[join $values ,]\");"
  if {$min_view} {
    if {[lindex [split $key ,] 2] eq "arrival"} {
      # the earliest path with the early derate, floored at the edge's hold requirement
      if {![dict exists $min_floor $key]} {
        utl::error FLW 9066 "output $pin ([lindex [split $key ,] 1]) has a clock-to-output arc but no hold requirement"
      }
      lassign [split $key ,] name edge
      set early_add [expr {[dict get $derated $name,$edge,early] - [dict get $plain $key]}]
      set floor [dict get $min_floor $key]
      set min_values {}
      foreach number [split $numbers ,] {
        set value [expr {[string trim $number] + $early_add}]
        incr min_entries
        if {$value > $floor} {
          set value $floor
          incr min_floored
        }
        lappend min_values [format %.5f $value]
      }
      lappend min_out "${indent}values(\"[join $min_values ,]\");"
      dict incr min_used $key
    } else {
      lappend min_out "${indent}values(\"[join $values ,]\");"
    }
  }
  dict incr used $key
  set room 0.0
  if {$budget_view && [dict exists $budget_room $key]} {
    set room [dict get $budget_room $key]
    dict incr budget_used $key
  }
  set values [lmap number [split $numbers ,] { format %.5f [expr {[string trim $number] + $add + $room}] }]
  lappend budget_out "${indent}values(\"[join $values ,]\");"
}
if {$limits != [llength $input_names]} {
  utl::error FLW 9048 "wrote max_transition on $limits pins of [llength $input_names] data inputs"
}
set stream [open $folder/psr_channel_$corner.lib w]
puts -nonewline $stream [join $out "\n"]
close $stream
if {$budget_view} {
  # every edge with a budget slack must have met an arc, or the view would hold nothing
  if {[dict size $budget_used] != [dict size $budget_room]} {
    utl::error FLW 9055 "the flow view met arcs for [dict size $budget_used] of [dict size $budget_room] budget slacks"
  }
  file mkdir $folder/budget
  set stream [open $folder/budget/psr_channel_$corner.lib w]
  puts -nonewline $stream [join $budget_out "\n"]
  close $stream
  # the top's branch balance reads the port-register insertion beside the view it is given
  if {![file exists $folder/psr_channel_$corner.insertion]} {
    utl::error FLW 9057 "no port-register insertion $folder/psr_channel_$corner.insertion for the flow view"
  }
  file copy -force $folder/psr_channel_$corner.insertion $folder/budget/psr_channel_$corner.insertion
  set widest ""
  set total 0
  dict for {key room} $budget_room {
    if {$room > 0} { incr total }
    if {$widest eq "" || $room > [dict get $budget_room $widest]} { set widest $key }
  }
  utl::info FLW 9056 [format "flow view budget/psr_channel_%s.lib: %d of %d edges take room above the budgets, up to %.2f ps (%s)" \
    $corner $total [dict size $budget_room] [dict get $budget_room $widest] $widest]
}

if {$min_view} {
  # every output edge with a hold requirement must have met its clock-to-output arc
  if {[dict size $min_used] != [dict size $min_floor]} {
    utl::error FLW 9067 "the min view met arcs for [dict size $min_used] of [dict size $min_floor] output hold requirements"
  }
  file mkdir $folder/min
  set stream [open $folder/min/psr_channel_$corner.lib w]
  puts -nonewline $stream [join $min_out "\n"]
  close $stream
  utl::info FLW 9068 [format "min view min/psr_channel_%s.lib: %d of %d clock-to-output entries floored at the outputs' hold requirements" \
    $corner $min_floored $min_entries]
}

# summary: the largest change made to each kind of arc
foreach check {setup hold arrival} {
  set worst 0.0
  set worst_key ""
  set count 0
  dict for {key add} $margin {
    if {[lindex [split $key ,] 2] ne $check} { continue }
    incr count
    if {abs($add) > abs($worst)} { set worst $add; set worst_key $key }
  }
  set what [expr {$check eq "arrival" ? "$check ($output_path path)" : $check}]
  utl::info FLW 9049 [format "%s at %s: %d arcs, changed by up to %+.2f ps (%s)" $what $corner $count $worst $worst_key]
}
utl::info FLW 9050 "[dict size $used] arcs given on-chip variation, max_transition $channel_model_input_slew_limit ps on $limits inputs, in psr_channel_$corner.lib"

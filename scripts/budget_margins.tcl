# Flat margin to the partition's port budgets, one mode and corner a session, and the table of all sessions

source [file join [file dirname [info script]] measure_load.tcl]

set budget_columns {instance group mode corner side budget_ps flat_margin_ps worst_pin used_ps reference_ps timed_pins untimed_pins}
set budget_modes {func shift capture}
set budget_corners {ss ff}

# Every instance's reference is the mean clock arrival at its registers (SRAMs and clock gates left out),
# each register taken midway between its early and late arrival, which is the mean that the partition's SDC
# counts its budgets from. A partition pin has no timing node of its own, so inputs are read at the
# partition's cells on the pin's net and outputs at the partition's driver of the pin. The partition's short
# port wire is then charged to the top.
set budget_definition {
  "input, max: used = latest arrival at the partition's cells on the pin's net - reference"
  "input, min: used = earliest arrival there - reference"
  "output, max: used = period + reference - setup uncertainty - earliest setup required time at the partition's driver"
  "output, min: used = reference + hold uncertainty - latest hold required time there"
  "margin = budget - used at max, used - budget at min, so a negative margin is a broken budget"
  "ports that the SDC holds by case analysis are timed with it lifted at the top ports that drive them, which are launched at the top's mean clock arrival with no outside delay"
  "in the functional mode they are not timed and their rows read 'held': the scan enable is a constant there at both levels and changes only between the test modes, at the test clock, so a budget in the functional clock's period does not apply to it"
}

# Port groups and budgets as the partition's SDC of a mode writes them. The SDC is evaluated in a child
# interpreter in which the timing commands only record their arguments, so that groups and budgets follow
# the file itself. A command that the child does not handle stops the run.
proc partition_budgets {mode} {
  set sdc [measure_file [file join constraints psr_channel_${mode}.sdc]]
  set child [interp create]
  interp eval $child {
    unset -nocomplain ::env(PSR_SCAN_EN_FREE) ::env(PSR_ABSTRACT_VIEW)
    array set ::found {ports {} delays {} held {} clock_ports {} setup {} hold {} period {}}

    proc unknown {command args} {
      error "no budget reading for the SDC command $command"
    }

    # the sign-off helper only defines at_mean_arrival, which is recorded here
    rename source source_file
    proc source {path} {
      if {[file normalize $path] ne "/opt/signoff/sdc.tcl"} {
        uplevel #0 [list source_file $path]
      }
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock -reference_pin mean_arrival]
    }

    proc get_ports {patterns} {
      set token ports[llength $::found(ports)]
      lappend ::found(ports) $token $patterns
      return $token
    }
    proc get_clocks {name} { return $name }
    proc get_lib_cells {name} { return $name }
    proc all_inputs {} { return all_inputs }
    proc all_outputs {} { return all_outputs }
    proc set_timing_derate {args} {}
    proc set_load {args} {}
    proc set_driving_cell {args} {}

    proc create_clock {args} {
      set ::found(period) [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
      lappend ::found(clock_ports) [lindex $args end]
    }
    proc set_clock_uncertainty {side value clock} {
      set ::found([string trimleft $side -]) $value
    }
    proc set_case_analysis {value ports} {
      lappend ::found(held) $ports
    }
    proc set_input_delay {args} {
      lappend ::found(delays) [list input $args]
    }
    proc set_output_delay {args} {
      lappend ::found(delays) [list output $args]
    }
  }
  if {[catch {interp eval $child [list source $sdc]} message]} {
    interp delete $child
    error "reading the budgets of $sdc: $message"
  }
  array set found [interp eval $child {array get ::found}]
  set names {}
  foreach name [interp eval $child {info globals}] {
    if {[interp eval $child [list array exists ::$name]]} {
      continue
    }
    set value [interp eval $child [list set ::$name]]
    if {[dict exists $found(ports) $value]} {
      dict set names $value $name
    }
  }
  interp delete $child

  foreach key {period setup hold} {
    if {![string is double -strict $found($key)]} {
      error "$sdc gives no clock $key"
    }
  }
  set result [dict create period $found(period) setup $found(setup) hold $found(hold) groups {} held {} clock_ports {}]
  foreach token $found(held) {
    dict set result held [concat [dict get $result held] [dict get $found(ports) $token]]
  }
  foreach token $found(clock_ports) {
    dict set result clock_ports [concat [dict get $result clock_ports] [dict get $found(ports) $token]]
  }

  foreach delay $found(delays) {
    lassign $delay direction words
    set token [lindex $words end]
    if {![dict exists $names $token]} {
      error "$sdc: a $direction delay on '$token' names no port group"
    }
    if {[lsearch -exact $words mean_arrival] < 0} {
      error "$sdc: the $direction delay of [dict get $names $token] is not counted from the mean clock arrival"
    }
    set value [lindex $words end-1]
    if {![string is double -strict $value]} {
      error "$sdc: cannot read the $direction delay of [dict get $names $token]"
    }
    set sides {}
    foreach side {max min} {
      if {"-$side" in $words} {
        lappend sides $side
      }
    }
    if {![llength $sides]} {
      set sides {max min}
    }
    set group [dict get $names $token]
    dict set result groups $group direction $direction
    dict set result groups $group ports [dict get $found(ports) $token]
    foreach side $sides {
      dict set result groups $group $side $value
    }
  }
  dict for {group settings} [dict get $result groups] {
    if {![dict exists $settings max] || ![dict exists $settings min]} {
      error "$sdc: port group $group lacks a max or a min budget"
    }
  }
  if {![dict size [dict get $result groups]]} {
    error "$sdc sets no port budget"
  }
  return $result
}

# SDC port patterns hold bus brackets, which string match would read as a character class.
proc port_matches {patterns port} {
  foreach pattern $patterns {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
      return 1
    }
  }
  return 0
}

# The SDC group of a partition port. The scan ports share the link budgets in the SDC, but they have no
# flop in the top and cross the die from the west pins, so they are reported as groups of their own.
proc port_group {budgets port} {
  foreach {group settings} [dict get $budgets groups] {
    if {[port_matches [dict get $settings ports] $port]} {
      if {[regexp {^(scan_in|scan_out)\[} $port -> bus]} {
        return [list $bus $group]
      }
      return [list $group $group]
    }
  }
  return {}
}

# Worst arrival or required time over every path at a leaf pin, in ps from the launching clock edge, or
# nothing when no path reaches it. Every launch must be a rising clock edge at time zero.
proc pin_time {pin side quantity} {
  get_property $pin slack_$side
  set larger [expr {($quantity eq "arrival") == ($side eq "max")}]
  set worst ""
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock edge]} {
        $paths finish
        error "cannot read the path tag '[$path tag]' at [get_full_name $pin]"
      }
      if {$edge ne "^" || [lindex [[sta::find_clock $clock] waveform] 0] != 0} {
        $paths finish
        error "[get_full_name $pin] is reached from a $clock edge that is not a rise at time zero"
      }
      set time [sta::time_sta_ui [$path $quantity]]
      # required times of paths with no check behind them stay infinite
      if {abs($time) > 1e9} {
        continue
      }
      if {$worst eq "" || ($larger ? $time > $worst : $time < $worst)} {
        set worst $time
      }
    }
    $paths finish
  }
  return $worst
}

# Share of the budget that the top uses at one partition pin, or nothing when the pin is not timed.
proc pin_used {pin direction side reference budgets} {
  set name [get_full_name $pin]
  set prefix "[get_full_name [get_cells -of_objects $pin]]/"
  set drivers {}
  set loads {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [string first $prefix [get_full_name $other]] == 0} {
      if {[$other is_driver]} {
        lappend drivers $other
      } elseif {[$other is_load]} {
        lappend loads $other
      }
    }
  }
  $connected finish

  if {$direction eq "input"} {
    set times {}
    foreach load $loads {
      set time [pin_time $load $side arrival]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      return ""
    }
    return [expr {[tcl::mathfunc::$side {*}$times] - $reference}]
  }

  if {[llength $drivers] != 1} {
    error "$name has [llength $drivers] drivers inside the partition"
  }
  if {[llength $loads]} {
    error "$name also loads the partition itself, so the required time at its driver is not the top's alone"
  }
  set required [pin_time $drivers $side required]
  if {$required eq ""} {
    return ""
  }
  if {$side eq "max"} {
    return [expr {[dict get $budgets period] + $reference - [dict get $budgets setup] - $required}]
  }
  return [expr {$reference + [dict get $budgets hold] - $required}]
}

# Adds one partition pin to the rows of its instance and group: the worst margin with its pin, and the
# pins timed and not timed.
proc add_pin {pin budgets references} {
  global rows
  set instance [get_full_name [get_cells -of_objects $pin]]
  set port [get_name $pin]
  lassign [port_group $budgets $port] group sdc_group
  set settings [dict get $budgets groups $sdc_group]
  foreach side {max min} {
    set key [list $instance $group $side]
    set budget [dict get $settings $side]
    if {![dict exists $rows $key]} {
      dict set rows $key [dict create budget $budget margin "" pin "" used "" timed 0 untimed {}]
    }
    set used [pin_used $pin [dict get $settings direction] $side [dict get $references $instance] $budgets]
    if {$used eq ""} {
      dict set rows $key untimed [concat [dict get $rows $key untimed] [list $port]]
      continue
    }
    dict set rows $key timed [expr {[dict get $rows $key timed] + 1}]
    set margin [expr {$side eq "max" ? $budget - $used : $used - $budget}]
    set worst [dict get $rows $key margin]
    if {$worst eq "" || $margin < $worst} {
      dict set rows $key margin $margin
      dict set rows $key used $used
      dict set rows $key pin $port
    }
  }
}

proc budget_session {} {
  global rows budget_columns
  set corner [measure_corner]
  set mode [measure_setting MEASURE_MODE]
  if {$mode ni $::budget_modes} {
    error "MEASURE_MODE must be one of $::budget_modes, not $mode"
  }
  set folder [measure_setting MEASURE_REPORTS]
  file mkdir $folder
  set table [file join $folder budget_margins_${mode}_[string tolower $corner].csv]
  file delete $table

  set budgets [partition_budgets $mode]
  dict for {group settings} [dict get $budgets groups] {
    puts [format "budget %-18s %-6s %-44s max %8.1f  min %8.1f" $group [dict get $settings direction] \
      [dict get $settings ports] [dict get $settings max] [dict get $settings min]]
  }

  # flat design, loaded and constrained as the flat timing sessions do
  set partitions [measure_load_flat $corner]
  measure_constrain psr_top $mode
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # reference of every instance
  # Registers that the clock does not reach are left out, as the SDC's mean leaves them out. With scan_en
  # held high in shift mode the tool stops the clock at the clock gates, so most registers drop out there.
  set sums {}
  foreach partition $partitions {
    dict set sums [get_full_name $partition] {0.0 0 0}
  }
  foreach pin [measure_register_clock_pins] {
    set instance [lindex [split [get_full_name $pin] /] 0]
    if {![dict exists $sums $instance]} {
      continue
    }
    lassign [dict get $sums $instance] sum count unclocked
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
      dict set sums $instance [list $sum $count [incr unclocked]]
      continue
    }
    dict set sums $instance [list [expr {$sum + ($early + $late) / 2.0}] [incr count] $unclocked]
  }
  set references {}
  dict for {instance sum} $sums {
    lassign $sum total count unclocked
    if {!$count} {
      error "the clock reaches no register in $instance"
    }
    dict set references $instance [expr {$total / $count}]
    puts [format "%s reference %.2f ps, mean of %d registers at %s, %d registers without a clock arrival" \
      $instance [dict get $references $instance] $count $corner $unclocked]
  }

  # pins by group
  set pins {}
  set held_pins {}
  foreach partition $partitions {
    foreach pin [get_pins -of_objects $partition] {
      set port [get_name $pin]
      if {[port_matches [dict get $budgets clock_ports] $port]} {
        continue
      }
      if {![llength [port_group $budgets $port]]} {
        error "[get_full_name $pin] is in no port group of the partition's SDC"
      }
      if {[port_matches [dict get $budgets held] $port]} {
        lappend held_pins $pin
      } else {
        lappend pins $pin
      }
    }
  }

  set rows {}
  foreach pin $pins {
    add_pin $pin $budgets $references
  }

  # scan_en
  # Both levels hold it constant in every mode and the top gives its pin no input delay, so it is timed last,
  # with the case analysis lifted at the top ports that drive it. They are launched at the top's own mean
  # clock arrival with no outside delay, so the figure is the top's tree alone. It changes only between the
  # test modes, at the test clock, so in the functional mode its rows are written as held and not timed (on
  # run t13 the top's scan enable tree took about 1,680 ps against 20% of the functional period).
  if {[llength $held_pins] && $mode eq "func"} {
    foreach pin $held_pins {
      set instance [get_full_name [get_cells -of_objects $pin]]
      lassign [port_group $budgets [get_name $pin]] group sdc_group
      foreach side {max min} {
        set key [list $instance $group $side]
        if {![dict exists $rows $key]} {
          dict set rows $key [dict create budget [dict get $budgets groups $sdc_group $side] margin held \
            pin [get_name $pin] used held timed 0 untimed {}]
        }
        dict set rows $key timed [expr {[dict get $rows $key timed] + 1}]
      }
    }
  } elseif {[llength $held_pins]} {
    set top_ports {}
    foreach pin $held_pins {
      set prefix "[get_full_name [get_cells -of_objects $pin]]/"
      foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs all] {
        set name [get_full_name $start]
        if {[string first $prefix $name] == 0} {
          continue
        }
        set port [get_ports -quiet $name]
        if {![llength $port] || [get_full_name $port] ne $name} {
          error "[get_full_name $pin] is driven from $name, which is not a port of the top"
        }
        dict set top_ports $name $port
      }
    }
    if {![dict size $top_ports]} {
      error "no top port drives the held pins [lmap pin $held_pins { get_full_name $pin }]"
    }
    if {![info exists ::core_clock]} {
      error "the top's SDC left no core_clock reference"
    }
    puts "lifting the case analysis on [dict keys $top_ports] for [llength $held_pins] held partition pins"
    unset_case_analysis [dict values $top_ports]
    set_input_delay 0 {*}$::core_clock [dict values $top_ports]
    foreach pin $held_pins {
      add_pin $pin $budgets $references
    }
  }

  set stream [open $table w]
  puts $stream [join $budget_columns ,]
  foreach key [lsort -dictionary [dict keys $rows]] {
    lassign $key instance group side
    dict with rows $key {
      if {!$timed} {
        close $stream
        file delete $table
        error "no pin of $group in $instance was timed at $side"
      }
      if {[llength $untimed]} {
        puts "$instance $group $side not timed: $untimed"
      }
      if {$margin eq "held"} {
        puts [format "%-6s %-18s %s %s %s budget %8.1f held, not timed in this mode" $instance $group $mode \
          [string tolower $corner] $side $budget]
        set margin_text held
        set used_text held
      } else {
        puts [format "%-6s %-18s %s %s %s budget %8.1f used %8.1f margin %8.1f  %s" $instance $group $mode \
          [string tolower $corner] $side $budget $used $margin $pin]
        set margin_text [format %.1f $margin]
        set used_text [format %.1f $used]
      }
      puts $stream [join [list $instance $group $mode [string tolower $corner] $side \
        [format %.1f $budget] $margin_text $pin $used_text \
        [format %.1f [dict get $references $instance]] $timed [llength $untimed]] ,]
    }
  }
  close $stream
  measure_file $table
  puts "wrote $table"
}

# Groups whose rows may read 'held' in the functional mode: the scan enable alone
set held_groups {scan_enable_input}

proc budget_collect {} {
  global budget_columns budget_modes budget_corners held_groups
  set folder [measure_setting MEASURE_REPORTS]
  set header [join $budget_columns ,]
  set rows {}
  set first_keys {}
  foreach mode $budget_modes {
    foreach corner $budget_corners {
      set path [measure_file [file join $folder budget_margins_${mode}_${corner}.csv]]
      set stream [open $path]
      set lines [split [string trimright [read $stream] \n] \n]
      close $stream
      if {[lindex $lines 0] ne $header} {
        error "$path: the first line is not the column header"
      }
      set keys {}
      foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != [llength $budget_columns]} {
          error "$path: cannot read the line '$line'"
        }
        foreach column $budget_columns value $fields {
          set row($column) $value
        }
        set valid [expr {$row(mode) eq $mode && $row(corner) eq $corner && $row(side) in {max min}
          && [regexp {^\S+$} $row(instance)] && [regexp {^\S+$} $row(group)] && [regexp {^\S+$} $row(worst_pin)]
          && [string is integer -strict $row(timed_pins)] && $row(timed_pins) > 0
          && [string is integer -strict $row(untimed_pins)]}]
        foreach column {budget_ps flat_margin_ps used_ps reference_ps} {
          set valid [expr {$valid && [string is double -strict $row($column)]}]
        }
        # held rows: the functional mode's scan enable, not timed (see the session)
        if {!$valid && $mode eq "func" && $row(flat_margin_ps) eq "held" && $row(used_ps) eq "held"
            && [string is double -strict $row(budget_ps)] && [string is double -strict $row(reference_ps)]
            && [lsearch -exact $held_groups $row(group)] >= 0} {
          set valid [expr {$row(mode) eq $mode && $row(corner) eq $corner && $row(side) in {max min}
            && [string is integer -strict $row(timed_pins)] && $row(timed_pins) > 0}]
        }
        if {!$valid} {
          error "$path: cannot read the line '$line'"
        }
        set key [list $row(instance) $row(group) $row(side)]
        if {[dict exists $keys $key]} {
          error "$path: $key appears twice"
        }
        dict set keys $key 1
        lappend rows [array get row]
      }
      if {![dict size $keys]} {
        error "$path holds no rows"
      }
      if {![llength $first_keys]} {
        set first_keys [lsort [dict keys $keys]]
      } elseif {[lsort [dict keys $keys]] ne $first_keys} {
        error "$path does not cover the same instances, groups and sides as the first table"
      }
    }
  }

  set table [file join $folder budget_margins.csv]
  set stream [open $table w]
  puts $stream "# Flat margin to the partition's port budgets, in ps, one row for each instance, port group, mode, corner and side."
  puts $stream "# The budget's share used by the top at each pin, not a comparison of slacks."
  puts $stream "# reference = mean clock arrival at the instance's registers, each midway between early and late"
  foreach line $::budget_definition {
    puts $stream "# $line"
  }
  puts $stream $header
  foreach values $rows {
    array set row $values
    puts $stream [join [lmap column $budget_columns { set row($column) }] ,]
  }
  close $stream

  # worst over the instances for each group, side and session
  set worst {}
  foreach values $rows {
    array set row $values
    set key [list $row(group) $row(side) $row(mode) $row(corner)]
    if {$row(flat_margin_ps) eq "held"} {
      if {![dict exists $worst $key]} {
        dict set worst $key [list held "$row(instance) $row(worst_pin)"]
      } elseif {[lindex [dict get $worst $key] 0] ne "held"} {
        error "$row(group) $row(side) in $row(mode) at $row(corner) is held at one instance and timed at another"
      }
      continue
    }
    if {[dict exists $worst $key] && [lindex [dict get $worst $key] 0] eq "held"} {
      error "$row(group) $row(side) in $row(mode) at $row(corner) is held at one instance and timed at another"
    }
    if {![dict exists $worst $key] || $row(flat_margin_ps) < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $row(flat_margin_ps) "$row(instance) $row(worst_pin)"]
    }
  }
  set sessions {}
  foreach mode $budget_modes {
    foreach corner $budget_corners {
      lappend sessions [list $mode $corner]
    }
  }
  set lines [list "Flat margin to the partition's port budgets (ps), worst of all instances. A negative margin is a broken budget." \
    "The margin is the budget less the share that the top uses, from the mean clock arrival at each instance's registers."]
  set line [format "%-18s %-4s" group side]
  foreach session $sessions {
    append line [format " %10s" [join $session /]]
  }
  lappend lines $line
  set groups [lsort -unique [lmap key [dict keys $worst] { lindex $key 0 }]]
  foreach group $groups {
    foreach side {max min} {
      set line [format "%-18s %-4s" $group $side]
      foreach session $sessions {
        set margin [lindex [dict get $worst [list $group $side {*}$session]] 0]
        if {$margin eq "held"} {
          append line [format " %10s" held]
        } else {
          append line [format " %10.1f" $margin]
        }
      }
      lappend lines $line
    }
  }
  set broken 0
  set held 0
  foreach values $rows {
    if {[dict get $values flat_margin_ps] eq "held"} {
      incr held
    } elseif {[dict get $values flat_margin_ps] < 0} {
      incr broken
    }
  }
  lappend lines "[llength $rows] rows from [llength $sessions] sessions, $broken with a negative margin, $held held (scan enable in the functional mode, not timed)"
  set summary [file join $folder budget_margins.txt]
  set stream [open $summary w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]

  foreach group $groups {
    foreach side {max min} {
      set least ""
      foreach session $sessions {
        lassign [dict get $worst [list $group $side {*}$session]] margin where
        if {$margin eq "held"} { continue }
        if {$least eq "" || $margin < $least} {
          set least $margin
          set place "[join $session " "] $where"
        }
      }
      measure_result "budget margin $group $side" $least 0 min ps $place
    }
  }
  puts "wrote $table and $summary"
}

if {[lindex $::argv 0] eq "collect"} {
  measure_run "budget margins" { budget_collect }
} else {
  measure_run "budget margins" { budget_session }
}

# Loading and result lines shared by the measurement scripts

set measure_failures 0

proc measure_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc measure_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty file $path"
  }
  return $path
}

# Prints one result line and counts a miss. relation is "max" (value at most the limit) or "min".
proc measure_result {item value limit relation unit {where ""}} {
  if {![string is double -strict $value]} {
    error "$item: no value was measured (got '$value')"
  }
  if {$relation eq "max"} {
    set pass [expr {$value <= $limit}]
    set words "at most"
  } else {
    set pass [expr {$value >= $limit}]
    set words "at least"
  }
  if {!$pass} {
    incr ::measure_failures
  }
  set line [format "%-44s %10.2f %-3s (%s %g) %s" $item $value $unit $words $limit [expr {$pass ? "PASS" : "FAIL"}]]
  if {$where ne ""} {
    append line "  $where"
  }
  puts $line
}

# Runs the script's body and ends the session: 0 when every item passed, 1 on a miss, 2 when it could not measure.
proc measure_run {title body} {
  if {[catch {uplevel #0 $body} message]} {
    puts $::errorInfo
    puts "$title: ERROR $message"
    exit 2
  }
  if {$::measure_failures} {
    puts "$title: FAIL ($::measure_failures failed)"
    exit 1
  }
  puts "$title: PASS"
  exit 0
}

# corner names as the libraries spell them
proc measure_corner {} {
  set corner [string toupper [measure_setting MEASURE_CORNER]]
  if {$corner ni {SS FF}} {
    error "MEASURE_CORNER must be ss or ff, not $corner"
  }
  return $corner
}

# Liberty warns on every output timing group of these libraries.
proc measure_quiet_liberty {} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
}

# Standard cells of all three thresholds and the SRAMs' typical views, for one corner.
proc measure_libraries {corner} {
  set folder [file join [measure_setting FLOW_HOME] platforms asap7 lib NLDM]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      lappend files [measure_file [file join $folder asap7sc7p5t_$name]]
    }
  }
  foreach name {fakeram_256x128.lib fakeram7_256x256.lib} {
    lappend files [measure_file [file join $folder $name]]
  }
  return $files
}

# A mismatched SPEF makes the reader crawl through one warning a net, so the file's design
# name is checked first. A flat layout's SPEF may name its divider '|' when instance names hold
# a slash. On a database the reader then needs the file's own divider, and the session goes
# back to '/' after it. A netlist read from Verilog keeps such names escaped, and sta reads
# them as they are.
proc measure_read_spef {path design args} {
  measure_file $path
  set divider ""
  set name ""
  set stream [open $path]
  while {[gets $stream line] >= 0 && ![string match "*D_NET*" $line]} {
    regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> name
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $stream
  if {$name ne $design || $divider eq ""} {
    error "$path is a SPEF of '$name', not of $design"
  }
  if {[info commands ord::get_db] eq ""} {
    set divider /
  }
  sta::set_path_divider $divider
  set status [catch {read_spef {*}$args $path} message]
  sta::set_path_divider /
  if {$status} {
    error "read_spef $path: $message"
  }
}

# Every net with a load must have got parasitics from the files read, or the figures would
# rest on ideal wires. Nets driven by an input port are left to the SDC's driving cell.
proc measure_check_parasitics {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  set missing {}
  set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $text] 1]
  foreach name $listing {
    # names hold brackets, so they are looked up as they are and never as patterns
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "cannot find the unannotated driver $name"
    }
    if {[get_property $pin direction] eq "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    # a dummy clock load drives no net, and openroad spells that NULL
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend missing $name
      if {[llength $missing] >= 20} {
        break
      }
    }
  }
  if {$partial || [llength $missing]} {
    error "parasitics missing on loaded nets ([lrange $missing 0 2]) and partly on $partial drivers"
  }
}

# The signed-off SDC of a level and mode, sourced from the project's root once the tree
# is built, so that clocks are propagated and port budgets take their reference pins.
proc measure_constrain {level mode} {
  unset -nocomplain ::env(PSR_SCAN_EN_FREE) ::env(PSR_ABSTRACT_VIEW) ::env(PSR_CONSTRAINTS)
  set ::clock_tree_built 1
  set sdc [measure_file [file join constraints ${level}_${mode}.sdc]]
  uplevel #0 [list source $sdc]
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  if {![llength [all_clocks]]} {
    error "$sdc defines no clock"
  }
}

# Settings of a level are named after it: MEASURE_TOP_ODB, MEASURE_CHANNEL_SPEF_SS and so on.
proc measure_level_setting {level name} {
  set prefixes {psr_top TOP psr_channel CHANNEL}
  if {![dict exists $prefixes $level]} {
    error "unknown level $level"
  }
  return [measure_setting MEASURE_[dict get $prefixes $level]_$name]
}

# One level from its database in openroad: psr_channel alone, or psr_top with the partition's
# timing view. Without a corner only the database is read, for the scripts that count cells.
# With a mode, the level's parasitics of that corner and its SDC are read as well.
proc measure_load_level {level {corner ""} {mode ""}} {
  if {$corner ne ""} {
    measure_quiet_liberty
    foreach file [measure_libraries $corner] {
      read_liberty $file
    }
    if {$level eq "psr_top"} {
      set views [measure_setting MEASURE_CHANNEL_VIEWS]
      read_liberty [measure_file [file join $views psr_channel_[string tolower $corner].lib]]
    }
  }
  read_db [measure_file [measure_level_setting $level ODB]]
  if {[[ord::get_db_block] getName] ne $level} {
    error "the database holds [[ord::get_db_block] getName], not $level"
  }
  if {$mode ne ""} {
    measure_read_spef [measure_level_setting $level SPEF_$corner] $level
    measure_check_parasitics
    measure_constrain $level $mode
  }
}

# Both levels flat in sta: the top's netlist, the partition's netlist for all four instances,
# and each one's parasitics.
proc measure_load_flat {corner} {
  measure_quiet_liberty
  foreach file [measure_libraries $corner] {
    read_liberty $file
  }
  read_verilog [measure_file [measure_setting MEASURE_CHANNEL_NETLIST]]
  read_verilog [measure_file [measure_setting MEASURE_TOP_NETLIST]]
  link_design psr_top
  set partitions [get_cells -quiet -filter "ref_name == psr_channel" *]
  if {[llength $partitions] != 4} {
    error "psr_top holds [llength $partitions] psr_channel instances, not 4"
  }
  measure_read_spef [measure_setting MEASURE_TOP_SPEF_$corner] psr_top
  foreach partition $partitions {
    measure_read_spef [measure_setting MEASURE_CHANNEL_SPEF_$corner] psr_channel -path [get_full_name $partition]
  }
  measure_check_parasitics
  return $partitions
}

# Registers of standard cells, by their clock pins: SRAMs and partition views are left out.
proc measure_register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match "*_ASAP7_75t_*" $cell] && ![string match "ICG*" $cell]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no register clock pin was found"
  }
  return $pins
}

# Pin plan, one for all four placements of the partition
set block [ord::get_db_block]
set side [ord::dbu_to_microns [[$block getDieArea] dx]]
set middle [expr {$side / 2.0}]

# Ports of a group in bit order
proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Nearest routing track of a layer, in um
proc on_track { layer position } {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { [[[ord::get_db_tech] findLayer $layer] getDirection] == "HORIZONTAL" } {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {round(([ord::microns_to_dbu $position] - $origin) / double($step))}]
  return [ord::dbu_to_microns [expr {$origin + $index * $step}]]
}

# West pins on M4, north pins on M5
proc place_on_edge { name edge position } {
  set die [[ord::get_db_block] getDieArea]
  if { $edge == "west" } {
    set location [list [expr {[ord::dbu_to_microns [$die xMin]] + 0.12}] [on_track M4 $position]]
    place_pin -pin_name $name -layer M4 -location $location -pin_size {0.24 0.024} -force_to_die_boundary
  } else {
    set location [list [on_track M5 $position] [expr {[ord::dbu_to_microns [$die yMax]] - 0.12}]]
    place_pin -pin_name $name -layer M5 -location $location -pin_size {0.024 0.24} -force_to_die_boundary
  }
}

# Spread a group evenly over one stretch of an edge, in the order given
proc place_group { names edge low high } {
  set pitch [expr {($high - $low) / [llength $names]}]
  set position [expr {$low + $pitch / 2.0}]
  foreach name $names {
    place_on_edge $name $edge $position
    set position [expr {$position + $pitch}]
  }
}

# clock at the middle of the west edge
place_on_edge clk west $middle

# summary link south of the clock
place_group [port_names {sum_valid sum_data[*] sum_ready}] west 1.5 [expr {$middle - 2.0}]

# reset, configuration bus, markers, channel number and scan north of it
place_group [port_names {rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]
  mark_in[*] mark_out[*] chan_id[*] scan_en scan_in[*] scan_out[*]}] west [expr {$middle + 2.0}] [expr {$side - 1.5}]

# samples in the western 25 um of the north edge
place_group [port_names {smp_valid smp_data[*]}] north 0.5 25.0

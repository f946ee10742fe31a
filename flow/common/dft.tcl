# Scan helpers shared by both levels (odb netlist edits)

# Every clock gate's test enable follows the scan enable port, so that shift reaches gated registers.
proc connect_gate_test_enables { port_name test_pin } {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $port_name] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set test_enable [$inst findITerm $test_pin]
    if { $test_enable == "NULL" || ![[$inst getMaster] isCoreAutoPlaceable] } {
      continue
    }
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr count
  }
  utl::info FLW 9001 "Connected $count clock gate test enables to $port_name."
}

# Replace each DFFHQN by its scan twin SDFH of the same drive and Vt, keeping the name and the nets.
# The shift input stays open until the chains are stitched after placement.
proc swap_scan_flops { scan_enable_port } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt] } {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if { $net != "NULL" } {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr count
  }
  utl::info FLW 9003 "Swapped $count flops for scan flops."
}

# Stitch every scan flop into balanced chains by location. The flops are cut by height into one
# horizontal band a chain, and each band is walked in an even number of serpentine rows about
# the given height, so that every chain starts and ends at the west edge beside the scan pins.
# A chain never ends on a synchronizer's first stage, because a capture there would be a crossing.
proc stitch_scan_chains { input_prefix output_prefix chains row_height } {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      lappend flops [list [$box xMin] [$box yMin] [$inst getName]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]

  set start 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set end [expr {($chain + 1) * $total / $chains}]
    set band [lrange $flops $start [expr {$end - 1}]]
    set start $end

    # serpentine rows within the band
    set bottom [lindex $band 0 1]
    set height [expr {max(1, [lindex $band end 1] - $bottom + 1)}]
    set rows [expr {2 * max(1, round($height / (2.0 * [ord::microns_to_dbu $row_height])))}]
    set keys {}
    foreach flop $band {
      lassign $flop x y name
      set row [expr {min($rows - 1, ($y - $bottom) * $rows / $height)}]
      lappend keys [list $row [expr {$row % 2 ? -$x : $x}] $name]
    }
    set members {}
    foreach key [lsort -command compare_scan_keys $keys] {
      lappend members [lindex $key 2]
    }
    if { [string match *meta* [lindex $members end]] } {
      set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
    }

    # scan input port to the first flop, each QN to the next SI, the last QN to the scan output port
    set previous [scan_port_net $block $input_prefix\[$chain\]]
    foreach name $members {
      set flop [$block findInst $name]
      [$flop findITerm SI] connect $previous
      set previous [flop_output_net $block $flop]
    }
    set output [$block findBTerm $output_prefix\[$chain\]]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    remove_dead_ties $tied
    utl::info FLW 9004 "Chain $chain: [llength $members] flops in $rows rows, [lindex $members 0] to [lindex $members end]."
  }
}

proc compare_scan_keys { a b } {
  foreach index {0 1} {
    set difference [expr {[lindex $a $index] - [lindex $b $index]}]
    if { $difference != 0 } {
      return [expr {$difference < 0 ? -1 : 1}]
    }
  }
  return [string compare [lindex $a 2] [lindex $b 2]]
}

proc scan_port_net { block name } {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc flop_output_net { block flop } {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

# A tie cell left without loads once a scan output is driven by its chain
proc remove_dead_ties { net } {
  if { $net == "NULL" } {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# A port buffer on each scan output that a chain's last flop drives straight
# Stitching moves the output from its tie net to the flop, and the tie's port buffer goes with
# the dead tie, so the first routed partition had scan_out[2] and [3] on bare flops. The buffer
# is put at the port and legalised with the rest.
# Scan output ports driven straight by a scan flop
proc bare_scan_outputs { output_prefix } {
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    if { ![string match "$output_prefix\\\[*" [$port getName]] } {
      continue
    }
    set driver [[$port getNet] getFirstDriverInst]
    if { $driver != "NULL" && [string match SDF* [[$driver getMaster] getName]] } {
      lappend found [$port getName]
    }
  }
  return $found
}

proc buffer_scan_outputs { output_prefix master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 9006 "No master $master_name for the scan output buffers."
  }
  set added 0
  foreach port [$block getBTerms] {
    if { ![string match "$output_prefix\\\[*" [$port getName]] } {
      continue
    }
    set net [$port getNet]
    set driver [$net getFirstDriverInst]
    if { $driver == "NULL" || ![string match SDF* [[$driver getMaster] getName]] } {
      continue
    }
    set index [regsub -all {[^0-9]} [$port getName] ""]
    set buffer [odb::dbInst_create $block $master "psr_${output_prefix}_buffer_$index"]
    set inner [odb::dbNet_create $block "psr_${output_prefix}_port_$index"]
    $port disconnect
    $port connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  global_connect
  utl::info FLW 9007 "Added $added port buffers on $output_prefix."
  return $added
}

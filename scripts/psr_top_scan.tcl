# psr_top scan: the top's own flops, chains 16 to 19
source [file join $::env(PSR_ROOT) flow common dft.tcl]

# Every clock gate that synthesis inferred takes scan_en on its test enable. The
# AXI clock gate keeps test_mode from the RTL, so gates whose test enable already
# comes from a port are left alone.
proc connect_inferred_gate_enables {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set old [$test_enable getNet]
    if {$old ne "NULL" && [llength [$old getBTerms]] > 0} {
      utl::info FLW 831 "[$inst getName] keeps its test enable on [$old getName]"
      continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    remove_dead_ties $old
    incr count
  }
  utl::info FLW 832 "$count clock gate test enables on scan_en"
}

# Each chain takes a quarter of the flops, counted from the south, and runs a
# serpentine over an even number of rows of its band, so that it starts and ends
# at the west edge, by the scan ports. The first pass cut the chains from one
# serpentine over the whole die, which left four chain ends up to 250 um from
# their ports and missed setup on scan_out[12..15] by 72 ps. The ports count
# from the first top chain.
proc stitch_top_chains {first_chain chains band} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list [$box xMin] [$box yMin] [$inst getName]]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_chain + $chain}]
    set end [expr {($chain + 1) * $total / $chains}]
    set group [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set bottom [lindex $group 0 1]
    set height [expr {max(1, [lindex $group end 1] - $bottom + 1)}]
    set rows [expr {2 * max(1, round($height / (2.0 * [ord::microns_to_dbu $band])))}]
    set keys {}
    foreach flop $group {
      lassign $flop x y name
      set row [expr {min($rows - 1, ($y - $bottom) * $rows / $height)}]
      lappend keys [list $row [expr {$row % 2 ? -$x : $x}] $name]
    }
    set members [lmap key [lsort -command compare_scan_keys $keys] {lindex $key 2}]

    # A chain must not end on a synchronizer's first stage, since the scan output
    # would then sample a crossing. Such a flop trades places with the one before.
    if {[string match *sync.meta* [lindex $members end]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set previous [port_buffer_output scan_in\[$port\]]
    foreach name $members {
      set flop [$block findInst $name]
      [$flop findITerm SI] connect $previous
      set previous [flop_output_net $block $flop]
    }
    connect_output_port scan_out\[$port\] $previous
    utl::info FLW 833 "chain $port: [llength $members] flops, [lindex $members 0] to [lindex $members end]"
  }
}

# The unused scan inputs got no port buffer in placement, so one is added here
# beside the pin and legalized with the rest.
proc port_buffer_output {name} {
  set block [ord::get_db_block]
  set net [scan_port_net $block $name]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${base}_buffer]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${base}_buffered]
  [$buffer findITerm Y] connect $output
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  $buffer setLocation [expr {[$box xMax] + [ord::microns_to_dbu 1.0]}] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

# The scan output's port buffer, if placement added one, now takes the chain.
# A buffer whose output also drives logic is not a port buffer: on run t11 the
# repair had put the port and functional loads of the old last flop behind one
# repeater, and moving that repeater's input to the new chain gave five u_merge
# registers the wrong data (sign-off's equivalence and gate simulation failed).
# The port then leaves that net and takes the chain alone, and the net is renamed,
# since one that keeps the port's name is the port's wire in the written netlist.
proc connect_output_port {name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set port_net [$port getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && [llength [$port_net getITerms]] == 1} {
        set input [$inst findITerm A]
        set tied [$input getNet]
        $input disconnect
        $input connect $net
        remove_dead_ties $tied
        return
      }
    }
  }
  $port disconnect
  $port connect $net
  if {$port_net ne "NULL" && [llength [$port_net getITerms]] > 0} {
    $port_net rename [string map {[ _ ] {}} $name]_logic
  }
  remove_dead_ties $port_net
}

# Chains again after the tree, by clock leaf
# Shift neighbours on different leaves see the skew between them on a path with
# no logic, and the hold repair pads each such pair: most of the 12,184 hold
# buffers of run t7 sat on scan inputs. Here each leaf's flops stay together in
# one chain, so only the step from one leaf to the next crosses leaves. Leaves are
# cut into chains by the height of their centroids, walked in serpentine rows of
# the given height, and each leaf's flops follow the row's direction.
proc restitch_top_chains_by_leaf {first_chain chains band} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set total 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set box [$inst getBBox]
    dict lappend leaves [$net getName] [list [$box xMin] [$box yMin] [$inst getName]]
    incr total
  }
  set centres {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 0]}]
      set y [expr {$y + [lindex $member 1]}]
    }
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $leaf]
  }
  set centres [lsort -real -index 1 $centres]

  set band_dbu [ord::microns_to_dbu $band]
  set taken 0
  set index 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_chain + $chain}]
    set goal [expr {($chain + 1) * $total / $chains}]
    set group {}
    while {$index < [llength $centres] && ($taken < $goal || $chain == $chains - 1)} {
      set centre [lindex $centres $index]
      lappend group $centre
      incr taken [llength [dict get $leaves [lindex $centre 2]]]
      incr index
    }

    # serpentine over the leaves' centroids, an even number of rows
    set bottom [lindex $group 0 1]
    set height [expr {max(1.0, [lindex $group end 1] - $bottom + 1)}]
    set rows [expr {2 * max(1, round($height / (2.0 * $band_dbu)))}]
    set keys {}
    foreach centre $group {
      lassign $centre x y leaf
      set row [expr {min($rows - 1, int(($y - $bottom) * $rows / $height))}]
      lappend keys [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
    }
    set members {}
    foreach key [lsort -command compare_scan_keys $keys] {
      lassign $key row position leaf
      set direction [expr {$row % 2 ? -1 : 1}]
      set ordered [lsort -integer -index 0 [lmap member [dict get $leaves $leaf] {
        list [expr {$direction * [lindex $member 0]}] [lindex $member 2]
      }]]
      lappend members {*}[lmap member $ordered {lindex $member 1}]
    }

    # A chain must not end on a synchronizer's first stage.
    if {[string match *sync.meta* [lindex $members end]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set previous [port_buffer_output scan_in\[$port\]]
    set crossings 0
    set last_leaf ""
    foreach name $members {
      set flop [$block findInst $name]
      set shift_input [$flop findITerm SI]
      $shift_input disconnect
      $shift_input connect $previous
      set previous [flop_output_net $block $flop]
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$leaf ne $last_leaf} { incr crossings }
      set last_leaf $leaf
    }
    connect_output_port scan_out\[$port\] $previous
    utl::info FLW 834 "chain $port: [llength $members] flops on [llength $group] clock leaves, $crossings leaf changes"
  }
}

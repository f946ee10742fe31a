# The top's register clock plan
# The stock builder puts the clock gates on a tree of its own, apart from the
# registers. In run t7 the gates' clock pins spread from 408 to 512 ps at SS, so
# the gated groups' means spread by 100 ps, and the ungated leaves by 78 ps.
# Before the tree each gate is placed among its registers, with clones where they
# are spread. After it every gate and every leaf of the ungated tree is a root,
# and each root whose registers come early gets pad buffers up to one target.

# registers on a clock net and the nets below it, through buffers
proc plan_registers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]]} {
        lappend found $iterm
      } elseif {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
        set output [lindex [lmap pin [[$iterm getInst] getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $found
}

proc plan_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

# gates before the tree
# The AXI gate keeps its single instance, since axi_clk is defined on its output.
proc plan_gates {spread cluster} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $spread]
  set moved 0
  set clones 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} continue
    set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count 1
    if {max($width, $height) > $limit && ![string match *u_axi_gate* [$gate getName]]} {
      set count [expr {min([llength $loads] / 4, int(ceil(max($width, $height) / double([ord::microns_to_dbu $cluster]))))}]
      set count [expr {max(1, $count)}]
    }

    # clusters along the longer side, then refined by nearest centre
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
    set clusters {}
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * [llength $sorted] / $count}]
      set last [expr {($index + 1) * [llength $sorted] / $count - 1}]
      lappend clusters [lmap entry [lrange $sorted $first $last] {lindex $entry 1}]
    }
    for {set round 0} {$round < 4 && $count > 1} {incr round} {
      set centres [lmap members $clusters {plan_centre $members}]
      set clusters [lrepeat $count {}]
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set best 0
        set best_distance ""
        for {set index 0} {$index < $count} {incr index} {
          lassign [lindex $centres $index] cx cy
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        lset clusters $best [concat [lindex $clusters $best] [list $iterm]]
      }
      set clusters [lmap members $clusters {expr {[llength $members] ? $members : [continue]}}]
      set count [llength $clusters]
    }

    set index 0
    foreach members $clusters {
      lassign [plan_centre $members] x y
      if {$index == 0} {
        set instance $gate
      } else {
        set instance [odb::dbInst_create $block [$gate getMaster] [$gate getName]_plan_$index]
        foreach pin {CLK ENA SE VDD VSS} {
          set net [[$gate findITerm $pin] getNet]
          if {$net ne "NULL"} { [$instance findITerm $pin] connect $net }
        }
        set net [odb::dbNet_create $block [$gate getName]_plan_${index}_net]
        $net setSigType CLOCK
        [$instance findITerm GCLK] connect $net
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $instance setLocation $x $y
      $instance setPlacementStatus PLACED
      incr moved
      incr index
    }
  }
  utl::info FLW 880 "$moved clock gates placed among their registers, $clones of them clones"
}

# rising arrival at a pin, latest over the loaded corners, in ps
proc plan_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} { return "" }
  return $arrival
}

# the H-tree to the partitions, which keeps its own cells and marks
proc plan_htree {inst} {
  return [expr {[string match htree_* [$inst getName]] && [$inst getName] ne "htree_root"}]
}

# subtree roots: every gate, and every buffer of the ungated tree that drives
# registers only
proc plan_roots {port_net} {
  set roots {}
  set queue [list $port_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[plan_htree $inst]} continue
      if {[string match ICG* $master]} {
        lappend roots $iterm
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set leaf 1
        # The builder's dummy loads drive nothing and do not make a net a branch.
        foreach load [$output getITerms] {
          if {![$load isInputSignal]} continue
          set load_inst [$load getInst]
          if {[string match SDFH* [[$load_inst getMaster] getName]]} continue
          set load_output [lindex [lmap pin [$load_inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
          if {$load_output ne "" && [$load_output getNet] eq "NULL"} continue
          set leaf 0
        }
        if {$leaf} { lappend roots $iterm } else { lappend queue $output }
      }
    }
  }
  return $roots
}

# Registers that the stock builder hangs on a branch net, beside the buffers it
# drives, are no root's registers and would keep the branch's early arrival. In
# run t14 u_access.cfg_ack_pin[2] hung on clknet_4_2__leaf_clk_regs at 423.5 ps
# at SS, 48 ps ahead of every other register of the top and the earliest end of
# its 130.7 ps skew. Each such register moves to the nearest buffer that the
# branch drives, one level down, and so on until it reaches a leaf.
proc plan_rehang {port_net} {
  set moved 0
  set queue [list $port_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers {}
    set children {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[plan_htree $inst]} continue
      if {[string match SDFH* $master]} {
        lappend registers $iterm
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend children $inst }
      } elseif {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
    # A net that drives buffers is a branch.
    if {[llength $registers] && [llength $children] && $net ne $port_net} {
      foreach register $registers {
        lassign [[$register getInst] getLocation] x y
        set best ""
        foreach child $children {
          lassign [$child getLocation] cx cy
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $child
            set best_distance $distance
          }
        }
        set target [[$best findITerm Y] getNet]
        utl::info FLW 885 [format "register %s moved from branch %s to %s, %.1f um from its driver" \
          [[$register getInst] getName] [$net getName] [$target getName] [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
        $register disconnect
        $register connect $target
        incr moved
      }
    }
    foreach child $children { lappend queue [[$child findITerm Y] getNet] }
  }
  return $moved
}

proc plan_mean {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [plan_arrival $iterm]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
}

# A chain of pad buffers ahead of a root, beside it
proc plan_pad {root count index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::plan_pad_cell]
  lassign [[$root getInst] getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set source [$root getNet]
    set pad [odb::dbInst_create $block $master plan_pad_${index}_$step]
    [$pad findITerm VDD] connect [$block findNet VDD]
    [$pad findITerm VSS] connect [$block findNet VSS]
    set net [odb::dbNet_create $block plan_pad_${index}_${step}_net]
    $net setSigType CLOCK
    $root disconnect
    [$pad findITerm A] connect $source
    [$pad findITerm Y] connect $net
    $root connect $net
    $pad setLocation [expr {$x - [ord::microns_to_dbu 1.0] * ($step + 1)}] $y
    $pad setPlacementStatus PLACED
  }
}

# The last pad ahead of a root comes out, its load going back to its input net.
proc plan_unpad {root} {
  set pad [[$root getNet] getFirstDriverInst]
  if {$pad eq "NULL" || ![string match plan_pad_* [$pad getName]]} { return 0 }
  set source [[$pad findITerm A] getNet]
  set net [$root getNet]
  $root disconnect
  $root connect $source
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  return 1
}

# registers of every root, and their mean arrivals
proc plan_means {registers} {
  set means [dict create]
  set all {}
  dict for {root members} $registers {
    set mean [plan_mean $members]
    if {$mean eq ""} continue
    dict set means $root $mean
    foreach member $members {
      set arrival [plan_arrival $member]
      if {$arrival ne ""} { lappend all $arrival }
    }
  }
  return [list $means [lsort -real $all]]
}

# Every root whose registers come earlier than the target gets pad buffers ahead
# of it, so late roots set the target and early ones are brought up to it. Pads
# leave the tree above as it is, so their delay is the same from run to run.
proc plan_balance {tolerance rounds target} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  foreach object [concat [$block getNets] [$block getInsts]] {
    if {[$object isDoNotTouch] && ![string match htree_* [$object getName]]} { $object setDoNotTouch 0 }
  }
  utl::info FLW 886 "[plan_rehang $port_net] registers moved from branch nets to a leaf"
  set registers [dict create]
  foreach root [plan_roots $port_net] {
    set output [lindex [lmap pin [[$root getInst] getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    dict set registers $root [plan_registers [$output getNet]]
  }
  estimate_parasitics -placement
  lassign [plan_means $registers] means all
  set spread [dict values $means]
  set quantile [lindex $all [expr {int([llength $all] * $::env(PSR_PLAN_QUANTILE))}]]
  set target [expr {max($target, $quantile)}]
  utl::info FLW 881 [format "%d roots, means %.1f to %.1f ps, %d registers %.1f to %.1f ps, target %.1f ps" \
    [dict size $means] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] \
    [llength $all] [lindex $all 0] [lindex $all end] $target]

  set index 0
  set indices [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set added 0
    set removed 0
    dict for {root mean} $means {
      set miss [expr {$target - $mean}]
      if {$miss > $tolerance} {
        if {![dict exists $indices $root]} { dict set indices $root [incr index] }
        set count [expr {max(1, round($miss / $::plan_pad_ps))}]
        plan_pad $root $count [dict get $indices $root]_$round
        incr added $count
      } elseif {$miss < -$tolerance && $round > 0} {
        incr removed [plan_unpad $root]
      }
    }
    detailed_placement
    estimate_parasitics -placement
    lassign [plan_means $registers] means all
    set spread [dict values $means]
    utl::info FLW 882 [format "round %d: %d pads added, %d removed, means %.1f to %.1f ps, registers %.1f to %.1f ps" \
      $round $added $removed [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] [lindex $all 0] [lindex $all end]]
  }
  return $target
}

set ::plan_pad_cell BUFx2_ASAP7_75t_L
set ::plan_pad_ps 14.0

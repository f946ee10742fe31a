# Clock tree buffers next to their loads
# The tree builder legalises each buffer where it finds room, which beside an SRAM can be on
# the far side of it: in the first routed partition a leaf buffer drove its registers 23 um
# away over the SRAM, at 127 ps of clock-pin slew. Each clock buffer that stands more than
# max_distance um outside the box of its loads moves to their centroid, leaves first, then the
# levels above them; the caller legalises.
proc move_clock_buffers_to_loads { max_distance } {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $max_distance]
  # depth of each tree buffer below the clock roots
  set depth [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if { [string match clkbuf_0_* [$inst getName]] } {
      dict set depth [$inst getName] 0
      lappend queue $inst
    }
  }
  while { [llength $queue] } {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [[$inst findITerm Y] getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { [$iterm isInputSignal] && [string match clkbuf_* [$load getName]] && ![dict exists $depth [$load getName]] } {
        dict set depth [$load getName] [expr {[dict get $depth [$inst getName]] + 1}]
        lappend queue $load
      }
    }
  }
  set order {}
  dict for {name level} $depth {
    lappend order [list $level $name]
  }
  set moved 0
  foreach entry [lsort -integer -decreasing -index 0 $order] {
    set inst [$block findInst [lindex $entry 1]]
    if { [$inst isFixed] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend xs $x
        lappend ys $y
      }
    }
    if { ![llength $xs] } {
      continue
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set outside [expr {max(0, $x_min - $cx, $cx - $x_max) + max(0, $y_min - $cy, $cy - $y_max)}]
    if { $outside <= $limit } {
      continue
    }
    set mx [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
    set my [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
    $inst setLocation [expr {$mx - [$box getDX] / 2}] [expr {$my - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 9008 "Moved $moved clock buffers to the centroid of their loads."
  return $moved
}

# Registers hung on a net that also feeds tree buffers
# The tree builder left two flops of the partition on a level-2 net, whose long wire gave
# their clock pins 109 ps of slew at TT against the 60 ps limit. Each such clock pin moves to
# the nearest leaf net under the same clock gate or port that feeds registers only. The first
# version also took leaves of the clock gates' own tree, which run about 100 ps early, and put a
# register there (197.7 ps of skew at SS in the partition).
proc tree_mixed_sinks { } {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstDriverInst]
    if { $driver == "NULL" || ![string match clkbuf_* [$driver getName]] } {
      continue
    }
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [string match clkbuf_* [[$iterm getInst] getName]] } {
        incr buffers
      } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
        lappend registers $iterm
      }
    }
    if { $buffers > 0 } {
      lappend found {*}$registers
    }
  }
  return $found
}

# The clock gate, port or other cell above a tree net, through buffers
proc tree_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstDriverInst]
    if { $driver == "NULL" } {
      return "port"
    }
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set input [[$driver findITerm A] getNet]
    if { $input == "NULL" } {
      return [$driver getName]
    }
    set net $input
  }
  return "deep"
}

proc move_mixed_sinks_to_leaves { } {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstDriverInst]
    if { $driver == "NULL" || ![string match clkbuf_* [$driver getName]] } {
      continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" } {
        set leaf 0
      }
      if { [$iterm isInputSignal] && ![string match SDF* [[[$iterm getInst] getMaster] getName]] } {
        set leaf 0
      }
    }
    if { $leaf } {
      lassign [$driver getLocation] x y
      lappend leaves [list $net $x $y [tree_source $net]]
    }
  }
  set moved 0
  foreach iterm [tree_mixed_sinks] {
    lassign [[$iterm getInst] getLocation] x y
    set source [tree_source [$iterm getNet]]
    set best ""
    foreach leaf $leaves {
      lassign $leaf net lx ly leaf_source
      if { $leaf_source ne $source } {
        continue
      }
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance $net]
      }
    }
    if { $best eq "" } {
      utl::warn FLW 9038 "no leaf net under $source for [[$iterm getInst] getName]"
      continue
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    utl::info FLW 9037 [format "%s/CLK to %s, %.1f um away" [[$iterm getInst] getName] \
      [[lindex $best 1] getName] [ord::dbu_to_microns [lindex $best 0]]]
    incr moved
  }
  return $moved
}

# Registers far from the leaf buffer that drives them
# The partition's tree hung u_normalize/g_divider[0].remainder[17] on a leaf 26 um
# away, in the channel between the SRAMs, and its clock pin reached 83.1 ps of slew
# at TT against 60 ps in run c6, while the leaf's other registers sat beside the
# buffer. Each register further than max_distance from its leaf buffer gets a
# buffer of its own beside it, so the long wire ends on a buffer input, which has
# no slew limit of its own, and the register sees a short one.
proc buffer_far_clock_pins { max_distance master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set limit [ord::microns_to_dbu $max_distance]
  set count 0
  set index 0
  foreach inst [$block getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if { $net == "NULL" } {
      continue
    }
    set driver [$net getFirstDriverInst]
    if { $driver == "NULL" || ![string match clkbuf_* [$driver getName]] } {
      continue
    }
    lassign [$driver getLocation] dx dy
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if { $distance <= $limit } {
      continue
    }
    # the tree stage and the ECO both call this, so names already taken are skipped
    while { [$block findInst clock_near_$index] ne "NULL" } {
      incr index
    }
    set buffer [odb::dbInst_create $block $master clock_near_$index]
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set output [odb::dbNet_create $block clock_near_${index}_net]
    $output setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $clock_pin connect $output
    $buffer setLocation [expr {$x - [$master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 9039 [format "%s/CLK %.1f um from %s: buffer %s beside it" [$inst getName] \
      [ord::dbu_to_microns $distance] [$driver getName] [$buffer getName]]
    incr count
  }
  return $count
}

proc far_clock_pins { max_distance } {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $max_distance]
  set found 0
  foreach inst [$block getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net == "NULL" } {
      continue
    }
    set driver [$net getFirstDriverInst]
    if { $driver == "NULL" || ![string match clkbuf_* [$driver getName]] } {
      continue
    }
    lassign [$driver getLocation] dx dy
    lassign [$inst getLocation] x y
    if { abs($x - $dx) + abs($y - $dy) > $limit } {
      incr found
    }
  }
  return $found
}

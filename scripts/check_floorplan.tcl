#!/usr/bin/env tclsh
# Floorplan and scan targets held against a placed database
# usage: tclsh scripts/check_floorplan.tcl DATABASE.odb TARGETS.tcl

# Run again inside OpenROAD, which takes no script arguments of its own.
if {[info commands ord::get_db] eq ""} {
  if {[llength $argv] != 2} {
    puts stderr "usage: check_floorplan.tcl DATABASE.odb TARGETS.tcl"
    exit 2
  }
  set env(CHECK_FLOORPLAN_ARGS) $argv
  set status [catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr} message options]
  if {$status == 0} { exit 0 }
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS"} { exit [lindex $code 2] }
  puts stderr "check_floorplan: $message"
  exit 2
}

set failures 0
proc report {status name detail} {
  global failures
  if {$status eq "FAIL"} { incr failures }
  puts [format "%-4s %-28s %s" $status $name $detail]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_text {box} {
  return [format "(%.2f %.2f %.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc covers {box x1 y1 x2 y2} {
  return [expr {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2}]
}

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} { error "no layer $name" }
  return [$layer getRoutingLevel]
}

proc is_filler {master} {
  return [expr {[$master getType] in {CORE_SPACER} || [string match DECAP* [$master getName]]
    || [string match FILLER* [$master getName]]}]
}

# inputs
lassign $env(CHECK_FLOORPLAN_ARGS) database targets
if {[catch {
  read_db $database
  source $targets
  foreach name {flow_config utilization keepout channel_max macro_orientations pin_rules top_layer
    top_supply_layer scan_chains} {
    if {![info exists $name]} { error "$targets does not set $name" }
  }
} message]} {
  report FAIL inputs $message
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  report FAIL inputs "$database holds no block"
  exit 1
}

if {[catch {
  set die_box [$block getDieArea]
  set die_x1 [$die_box xMin]
  set die_y1 [$die_box yMin]
  set die_x2 [$die_box xMax]
  set die_y2 [$die_box yMax]
  set core_box [$block getCoreArea]
  set instances [$block getInsts]
  report INFO design [format "%s, die %s, %d instances" [$block getName] [box_text $die_box] \
    [llength $instances]]

  # placement status
  set unplaced 0
  foreach inst $instances {
    if {![$inst isPlaced]} { incr unplaced }
  }
  report [expr {$unplaced ? "FAIL" : "PASS"}] placed "$unplaced instances unplaced"

  # utilization
  # Cells count as placed: every standard cell but taps, endcaps, fill and decap.
  set cell_area 0.0
  set macro_area 0.0
  set cell_count 0
  foreach inst $instances {
    set master [$inst getMaster]
    if {[is_filler $master]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      if {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { incr cell_count }
    }
  }
  report INFO cells "$cell_count placed standard cells, taps, endcaps, fill and decap aside"
  set core_area [expr {[microns [$core_box dx]] * [microns [$core_box dy]]}]
  set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set detail [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $percent $cell_area \
    $macro_area $core_area]
  if {[llength $utilization] == 2} {
    lassign $utilization low high
    set ok [expr {$percent >= $low && $percent <= $high}]
    report [expr {$ok ? "PASS" : "FAIL"}] utilization "$detail, target $low to $high%"
  } else {
    report INFO utilization "$detail, no target at this level"
  }

  # keep-out
  if {[llength $keepout]} {
    set fraction [dict get $keepout fraction]
    set side [expr {round(($die_x2 - $die_x1) * $fraction)}]
    switch [dict get $keepout corner] {
      north_east { set region [list [expr {$die_x2 - $side}] [expr {$die_y2 - $side}] $die_x2 $die_y2] }
      default { error "unknown keep-out corner [dict get $keepout corner]" }
    }
    lassign $region kx1 ky1 kx2 ky2
    set text [format "(%.2f %.2f %.2f %.2f)" [microns $kx1] [microns $ky1] [microns $kx2] [microns $ky2]]

    set inside {}
    foreach inst $instances {
      if {[overlaps [$inst getBBox] $kx1 $ky1 $kx2 $ky2]} { lappend inside [$inst getName] }
    }
    report [expr {[llength $inside] ? "FAIL" : "PASS"}] "keep-out cells" \
      "[llength $inside] instances in $text [lrange $inside 0 2]"

    set blocked 0
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft] && [covers [$blockage getBBox] $kx1 $ky1 $kx2 $ky2]} { set blocked 1 }
    }
    report [expr {$blocked ? "PASS" : "FAIL"}] "keep-out placement" \
      [expr {$blocked ? "hard blockage covers it" : "no hard placement blockage covers it"}]

    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      set found 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [covers $box $kx1 $ky1 $kx2 $ky2]} { set found 1 }
      }
      if {!$found} { lappend missing $layer }
    }
    report [expr {[llength $missing] ? "FAIL" : "PASS"}] "keep-out routing" \
      [expr {[llength $missing] ? "no blockage on $missing" : "blocked on M1 to M9"}]

    set shapes 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[overlaps $sbox $kx1 $ky1 $kx2 $ky2]} { incr shapes }
        }
      }
    }
    report [expr {$shapes ? "FAIL" : "PASS"}] "keep-out grid" "$shapes supply shapes inside"

    set rows 0
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $kx1 $ky1 $kx2 $ky2]} { incr rows }
    }
    report [expr {$rows ? "FAIL" : "PASS"}] "keep-out rows" "$rows rows inside"

    set wires 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      # The wire's getBBox comes back as an optional that Tcl cannot open, so the
      # box is taken from the path points.
      set xs {}
      set ys {}
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {![llength $xs]} continue
      if {[tcl::mathfunc::min {*}$xs] < $kx2 && [tcl::mathfunc::max {*}$xs] > $kx1 \
          && [tcl::mathfunc::min {*}$ys] < $ky2 && [tcl::mathfunc::max {*}$ys] > $ky1} { incr wires }
    }
    report [expr {$wires ? "FAIL" : "PASS"}] "keep-out signal wires" "$wires nets with wires reaching in"
  }

  # macros
  foreach {master_name allowed} $macro_orientations {
    set count 0
    set wrong {}
    foreach inst $instances {
      if {[[$inst getMaster] getName] ne $master_name} continue
      incr count
      if {[$inst getOrient] ni $allowed} { lappend wrong "[$inst getName] [$inst getOrient]" }
      if {![covers $die_box [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] \
          [[$inst getBBox] yMax]]} {
        lappend wrong "[$inst getName] outside the die"
      }
    }
    set ok [expr {$count > 0 && ![llength $wrong]}]
    report [expr {$ok ? "PASS" : "FAIL"}] "macros $master_name" \
      "$count placed, allowed $allowed [lrange $wrong 0 2]"
  }

  # channels between partitions
  if {[llength $channel_max] == 2} {
    lassign $channel_max partition_master limit
    set boxes {}
    foreach inst $instances {
      if {[[$inst getMaster] getName] eq $partition_master} { lappend boxes [$inst getBBox] }
    }
    set widths {}
    foreach a $boxes {
      foreach b $boxes {
        if {[$a yMin] < [$b yMax] && [$a yMax] > [$b yMin] && [$b xMin] >= [$a xMax]} {
          lappend widths [microns [expr {[$b xMin] - [$a xMax]}]]
        }
        if {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$b yMin] >= [$a yMax]} {
          lappend widths [microns [expr {[$b yMin] - [$a yMax]}]]
        }
      }
    }
    if {![llength $widths]} {
      report FAIL channels "no neighbouring $partition_master instances found"
    } else {
      set widest [tcl::mathfunc::max {*}$widths]
      set narrowest [tcl::mathfunc::min {*}$widths]
      set ok [expr {$widest <= $limit && $narrowest > 0}]
      report [expr {$ok ? "PASS" : "FAIL"}] channels \
        [format "%d gaps, %.3f to %.3f um, limit %.1f um" [llength $widths] $narrowest $widest $limit]
    }
  }

  # pins
  set die_width [expr {$die_x2 - $die_x1}]
  set rule_count [dict create]
  set rule_wrong [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule {}
    foreach candidate $pin_rules {
      if {[string match [lindex $candidate 0] $name]} { set rule $candidate; break }
    }
    if {![llength $rule]} {
      dict lappend rule_wrong unmatched $name
      continue
    }
    lassign $rule pattern side limits
    dict incr rule_count $pattern
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      dict lappend rule_wrong $pattern "$name unplaced"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found ""
    if {[$box xMin] <= $die_x1} { set found west }
    if {[$box xMax] >= $die_x2} { set found east }
    if {[$box yMin] <= $die_y1} { set found south }
    if {[$box yMax] >= $die_y2} { set found north }
    if {$found ne $side} {
      dict lappend rule_wrong $pattern "$name on [expr {$found eq "" ? "no edge" : $found}]"
      continue
    }
    if {[layer_level [[$box getTechLayer] getName]] > [layer_level $top_layer]} {
      dict lappend rule_wrong $pattern "$name on [[$box getTechLayer] getName]"
    }
    foreach {key value} $limits {
      switch $key {
        middle {
          set offset [microns [expr {abs($y - ($die_y1 + $die_y2) / 2.0)}]]
          if {$offset > $value} { dict lappend rule_wrong $pattern [format "%s %.2f um off the middle" $name $offset] }
        }
        x_max { if {[microns $x] > $value} { dict lappend rule_wrong $pattern [format "%s at x %.2f" $name [microns $x]] } }
        y_max { if {[microns $y] > $value} { dict lappend rule_wrong $pattern [format "%s at y %.2f" $name [microns $y]] } }
        default { error "unknown pin limit $key" }
      }
    }
  }
  foreach rule $pin_rules {
    lassign $rule pattern side limits
    set count [expr {[dict exists $rule_count $pattern] ? [dict get $rule_count $pattern] : 0}]
    set wrong [expr {[dict exists $rule_wrong $pattern] ? [dict get $rule_wrong $pattern] : {}}]
    set ok [expr {$count > 0 && ![llength $wrong]}]
    report [expr {$ok ? "PASS" : "FAIL"}] "pins $pattern" \
      "$count on $side [expr {[llength $limits] ? $limits : ""}] [lrange $wrong 0 2]"
  }
  if {[dict exists $rule_wrong unmatched]} {
    report FAIL "pins unmatched" [lrange [dict get $rule_wrong unmatched] 0 4]
  }

  # routing layers
  set config_layers {}
  set handle [open $flow_config]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(MIN|MAX)_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $line -> which layer]} {
      dict set config_layers $which $layer
    }
  }
  close $handle
  if {![dict exists $config_layers MAX]} { error "$flow_config sets no MAX_ROUTING_LAYER" }
  set flow_top [dict get $config_layers MAX]
  report [expr {[layer_level $flow_top] <= [layer_level $top_layer] ? "PASS" : "FAIL"}] \
    "routing layer setting" "MAX_ROUTING_LAYER $flow_top, limit $top_layer"

  set high_signal 0
  set high_supply 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          set layer [expr {[$sbox isVia] ? [[$sbox getBlockVia] getTopLayer] : [$sbox getTechLayer]}]
          if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_level $top_supply_layer]} { incr high_supply }
        }
      }
    } else {
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_level $top_layer]} { incr high_signal; break }
      }
    }
  }
  report [expr {$high_signal ? "FAIL" : "PASS"}] "routing signal layers" "$high_signal nets above $top_layer"
  report [expr {$high_supply ? "FAIL" : "PASS"}] "routing supply layers" "$high_supply shapes above $top_supply_layer"

  # The next scan input on a chain (a flop's SI or a partition's scan_in) or a scan
  # output port, on the net itself or behind buffers and inverters. On routed
  # databases a flop's output also feeds repeaters of its functional loads, so the
  # nearest one wins. Up to 32 buffers deep: run t17's chain from scan_in[4] reaches
  # u_ch1's scan_in[0] through 12 (eight HB1xp67 from slew passes that did not
  # converge), and a limit of 8 read that chain as broken.
  proc scan_link {net} {
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
      lassign [lindex $queue 0] net depth
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { return done }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [regexp {^scan_in\[\d+\]$} $pin])} {
          return [list $inst $pin]
        }
      }
      if {$depth >= 32} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] [expr {$depth + 1}]] }
        }
      }
    }
    return ""
  }

  # scan chains
  # A chain is traced from each scan input port through buffers and inverters to the
  # scan input of the next flop, and through a partition from its scan_in[i] to its
  # scan_out[i], until a scan output port.
  set scan_flops 0
  set stitched 0
  foreach inst $instances {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr scan_flops
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set driven [llength [$net getBTerms]]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set driven 1
      }
    }
    if {$driven} { incr stitched }
  }
  set complete 0
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set visited [dict create]
    while {$net ne "NULL"} {
      set link [scan_link $net]
      if {$link eq "done"} {
        incr complete
        lappend lengths $length
        break
      }
      if {$link eq ""} break
      lassign $link inst pin
      if {[dict exists $visited [$inst getName],$pin]} break
      dict set visited [$inst getName],$pin 1
      if {$pin eq "SI"} {
        incr length
        set net [[$inst findITerm QN] getNet]
        if {[$inst findITerm QN] eq "NULL" || $net eq "NULL"} { set net [[$inst findITerm Q] getNet] }
      } else {
        regexp {^scan_in(\[\d+\])$} $pin -> index
        set net [[$inst findITerm scan_out$index] getNet]
      }
    }
  }
  set lengths [lsort -integer $lengths]
  set detail "$complete complete of $scan_chains ([lindex $lengths 0] to [lindex $lengths end] scan flops\
    at this level), $stitched of $scan_flops scan flops stitched here"
  if {!$stitched} {
    report INFO "scan chains" "$detail, so the count waits for stitching"
  } else {
    report [expr {$complete == $scan_chains ? "PASS" : "FAIL"}] "scan chains" $detail
  }
} message]} {
  report FAIL "check" "could not finish: $message"
  exit 1
}

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]

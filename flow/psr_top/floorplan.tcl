# psr_top floorplan: keep-out, partitions and pins
source [file join [file dirname [info script]] geometry.tcl]

# track helpers
proc nearest_track {tracks value} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $value) < abs($best - $value)} { set best $track }
  }
  return $best
}

proc track_list {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set coordinates {}
  foreach track [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    lappend coordinates [expr {double($track) / $dbu}]
  }
  return $coordinates
}

proc track_pitch {layer axis} {
  set tracks [track_list $layer $axis]
  return [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}

# partitions
# Origins sit on the M4 and M5 track pitch so that every partition's pins land on the
# top's tracks. The east column is snapped down to stay inside the die.
set x_pitch [track_pitch M5 x]
set y_pitch [track_pitch M4 y]
set east_x [expr {floor(($die - $side) / $x_pitch) * $x_pitch}]
set west_x [expr {round(($east_x - $partition_pitch) / $x_pitch) * $x_pitch}]
set north_y [expr {round($partition_pitch / $y_pitch) * $y_pitch}]
foreach {name x y} [list u_ch0 $west_x 0 u_ch1 $east_x 0 u_ch2 $west_x $north_y u_ch3 $east_x $north_y] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "psr_channel"} {
    utl::error FLW 811 "no partition instance $name"
  }
  $inst setOrient R0
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 812 [format "%s at (%.3f, %.3f) R0" $name $x $y]
}

# Edge strips of the partitions
# The partition's abstract obstructs M1 to M5 from its core's south edge (y = 1.057 um) and up to
# x = 115.884 um only, so a strip about 1 um wide stays open along the south and east edges of each
# partition. The top's router took long nets through them on M2: run t16's net20650 ran 125.5 um
# along y = 0.73 um under u_ch0 (332.2 ps of slew at wire18013/A against 320 ps, where the global
# route's estimate read 210.2 ps), and t15's wire11309/A (363.0 ps) was on a 188 um M2 and M3 net
# round the upper partitions. The top obstructs on those layers each strip that the partition's own
# obstructions leave open between them and its outline; the pins stand on the west and north edges,
# where the obstructions reach the outline.
proc partition_open_strips {inst layer_name} {
  set master [$inst getMaster]
  set union ""
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne $layer_name} continue
    if {$union eq ""} {
      set union [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $union x1 y1 x2 y2
      set union [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
  if {$union eq ""} {
    utl::error FLW 816 "the partition's abstract has no obstruction on $layer_name"
  }
  lassign $union x1 y1 x2 y2
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] ox oy
  set strips {}
  if {$x1 > 0} { lappend strips [list 0 0 $x1 $height] }
  if {$y1 > 0} { lappend strips [list 0 0 $width $y1] }
  if {$x2 < $width} { lappend strips [list $x2 0 $width $height] }
  if {$y2 < $height} { lappend strips [list 0 $y2 $width $height] }
  return [lmap strip $strips {
    lassign $strip a b c d
    list [expr {$ox + $a}] [expr {$oy + $b}] [expr {$ox + $c}] [expr {$oy + $d}]
  }]
}
foreach name {u_ch0 u_ch1 u_ch2 u_ch3} {
  set inst [$block findInst $name]
  foreach layer {M1 M2 M3 M4 M5} {
    foreach strip [partition_open_strips $inst $layer] {
      lassign $strip x1 y1 x2 y2
      # no partition pin may stand in a strip, or the top could not reach it
      foreach iterm [$inst getITerms] {
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne $layer} continue
            set px1 [expr {[lindex [$inst getLocation] 0] + [$geometry xMin]}]
            set py1 [expr {[lindex [$inst getLocation] 1] + [$geometry yMin]}]
            set px2 [expr {[lindex [$inst getLocation] 0] + [$geometry xMax]}]
            set py2 [expr {[lindex [$inst getLocation] 1] + [$geometry yMax]}]
            if {$px1 < $x2 && $px2 > $x1 && $py1 < $y2 && $py2 > $y1} {
              utl::error FLW 817 "pin [[$iterm getMTerm] getName] of $name stands in an open edge strip on $layer"
            }
          }
        }
      }
      odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
      utl::info FLW 818 [format "%s: %s strip obstructed, (%.3f, %.3f) to (%.3f, %.3f)" $name $layer \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
    }
  }
}

# keep-out
# The PLL corner takes no cells, routing or grid: a hard placement blockage,
# an obstruction on every metal and no rows.
set lo [to_dbu $keepout_lo]
set hi [to_dbu $die]
odb::dbBlockage_create $block $lo $lo $hi $hi
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $lo $lo $hi $hi
}
cut_rows_under $lo $lo $hi $hi
utl::info FLW 810 [format "keep-out %.1f to %.1f um in x and y" $keepout_lo $die]

# pin helpers
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spread pins evenly over a span of the west edge, each on an M4 track.
proc place_west_pins {tracks names y_lo y_hi} {
  set count [llength $names]
  set step [expr {($y_hi - $y_lo) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set y [nearest_track $tracks [expr {$y_lo + ($i + 0.5) * $step}]]
    place_pin -pin_name [lindex $names $i] -layer M4 -location [list 0.12 $y] \
      -pin_size {0.24 0.024}
  }
}

# west edge pins
# Pins stay 10 um below the 84 um histogram SRAMs at the top of the band. The clock
# sits at the middle of the edge with a clear gap on both sides for the root buffer.
set m4_tracks [track_list M4 y]
set clock_y [nearest_track $m4_tracks [expr {$die / 2.0}]]
place_pin -pin_name clk -layer M4 -location [list 0.12 $clock_y] -pin_size {0.24 0.024}
# The plan keeps the west edge's pins below y = 245 um, clear of the histogram SRAMs at the
# top of the west band (at y = 257.5 um on the 344 um die).
set west_pin_top 245.0
set west_top [expr {min($die - 94.0, $west_pin_top)}]
set clock_gap 3.0
set below [ports_matching {scan_in* scan_out* scan_en test_mode rst_n axi_rst_n timebase_sync
  s_axi_ar* s_axi_r*}]
set above [ports_matching {s_axi_aw* s_axi_w* s_axi_b* irq axi_phase}]
place_west_pins $m4_tracks $below 4.0 [expr {$clock_y - $clock_gap}]
place_west_pins $m4_tracks $above [expr {$clock_y + $clock_gap}] $west_top

# sample pins
# Channels 2 and 3 take their samples on the north edge, each top pin on the M7 track
# nearest its partition pin. The partition's sample pins are on its north edge, so
# channels 0 and 1 cannot reach theirs straight from the south edge: a port over the
# partition has no row for its buffer, and in run t9 the nets from those ports to
# their buffers in the channels ran up to 65 um north and back (SS setup -50.1 ps at
# sign-off). Their pins therefore stand where rows are, channel 0's in the west band
# just west of u_ch0 and channel 1's in the channel between u_ch0 and u_ch1, so that
# each port's buffer sits at its pin and the net runs up the band or channel to the
# middle channel. The westmost pin takes the eastmost partition pin, so that the
# turns into the middle channel do not cross.
set m7_tracks [track_list M7 x]
set m7_pitch [track_pitch M7 x]
proc partition_sample_pins {inst channel} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set targets {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match smp_* $pin]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend targets [list $x [string map [list smp_ smp${channel}_] $pin]]
  }
  return [lsort -real -index 0 $targets]
}

# The plan keeps channel 3's top pins west of x = 250 um: the pins are laid out from
# their partition pins, and the whole group moves west by whole tracks when its last
# pin would pass that line (on t15 it reached 250.64 um).
set smp3_x_max 250.0
foreach {number edge_y} [list 2 [expr {$die - 0.12}] 3 [expr {$die - 0.12}]] {
  set previous -1.0
  set planned {}
  foreach target [partition_sample_pins [$block findInst u_ch$number] $number] {
    lassign $target x name
    set x [nearest_track $m7_tracks [expr {max($x, $previous + 2 * $m7_pitch)}]]
    lappend planned $name $x
    set previous $x
  }
  set shift 0.0
  if {$number == 3 && $previous > $smp3_x_max} {
    set shift [expr {ceil(($previous - $smp3_x_max) / $m7_pitch - 1e-6) * $m7_pitch}]
  }
  foreach {name x} $planned {
    set x [nearest_track $m7_tracks [expr {$x - $shift}]]
    place_pin -pin_name $name -layer M7 -location [list $x $edge_y] -pin_size {0.032 0.24}
    set previous $x
  }
  if {$number == 3 && ($previous > $smp3_x_max + 1e-6 || $previous >= $keepout_lo)} {
    utl::error FLW 814 "channel 3 sample pins reach x = $previous, past x = $smp3_x_max or into the keep-out"
  }
}

# Channel 1's pins take every M7 track, since the channel is 10 um wide.
set channel_west [expr {$west_x + $side}]
set channel_mid [expr {$channel_west + $channel / 2.0}]
foreach {number step} [list 0 [expr {2 * $m7_pitch}] 1 $m7_pitch] {
  set targets [partition_sample_pins [$block findInst u_ch$number] $number]
  if {$number == 0} {
    set x [nearest_track $m7_tracks [expr {$west_x - 1.0}]]
    set lowest 2.0
  } else {
    set x [nearest_track $m7_tracks [expr {$channel_mid + [llength $targets] * $step / 2.0}]]
    set lowest [expr {$channel_west + 1.0}]
  }
  foreach target $targets {
    if {$x < $lowest} {
      utl::error FLW 815 "channel $number sample pins reach x = $x, outside their span"
    }
    place_pin -pin_name [lindex $target 1] -layer M7 -location [list $x 0.12] -pin_size {0.032 0.24}
    set x [expr {$x - $step}]
  }
}

# every port must have a place in the plan
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 813 "port [$bterm getName] has no place in the pin plan"
  }
}

# SRAM clock pins off the net before the tree is built
# The builder would put the SRAMs on a macro tree of their own, balanced apart from the registers.
# They are hung on the register tree again after it, ahead of the registers that drive them.
set block [ord::get_db_block]
set ::psr_sram_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend ::psr_sram_clocks [$inst getName]
  [$inst findITerm clk] disconnect
}
utl::info FLW 9010 "Took [llength $::psr_sram_clocks] SRAM clock pins off the tree."

# Clock entries in the channel between the SRAMs
# Only M5 crosses an SRAM, and it runs north to south, so a clock wire from the west logic into the
# channel goes round an end of the west SRAM, which the estimates before routing do not see. In run
# c8 u_ring's hold register had one gate west of the SRAMs for 119 registers in the channel and 137
# outside: the branch's root stood in the channel, the gate's 22 um net was routed 59 um, and those
# registers came 310 to 338 ps after clk at SS, against 236 ps at the earliest (101.6 ps of skew).
# The channel's registers of each gate therefore get a copy of the gate among them, and those on clk
# a buffer, so that one wire goes round and each side gets a short tree of its own.
# A gate that itself stands in the channel then moves to the registers that stay with it: in run
# c10 the placer had put u_ring's gate (u_ring/_1257_) at (89.3, 31.9) um in the channel, the builder
# rooted the 144 outside registers' tree there and left all 16 of its leaves in the channel, 23 to
# 37 um from their registers west of the SRAM, and 114 of them got a buffer of their own (about
# 50 ps), which took u_ring/hold[250] to 354.9 ps at SS (114.3 ps of register skew; c9 62.1 ps).
set sram_boxes [lmap name $::psr_sram_clocks {[$block findInst $name] getBBox}]
set ::psr_channel_box [list \
  [tcl::mathfunc::min {*}[lmap box $sram_boxes {$box xMax}]] \
  [tcl::mathfunc::max {*}[lmap box $sram_boxes {$box yMin}]] \
  [tcl::mathfunc::max {*}[lmap box $sram_boxes {$box xMin}]] \
  [tcl::mathfunc::min {*}[lmap box $sram_boxes {$box yMax}]]]

# Moves the registers of a clock net that stand in the channel to a new cell among them, connected
# as the pin and net pairs say; returns how many moved.
proc ::psr_channel_entry { net master name connections output {driver ""} } {
  set block [ord::get_db_block]
  lassign $::psr_channel_box left bottom right top
  set inside {}
  set outside 0
  set outside_xs {}
  set outside_ys {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if { $x > $left && $x < $right && $y > $bottom && $y < $top } {
      lappend inside $iterm
    } else {
      incr outside
      lappend outside_xs $x
      lappend outside_ys $y
    }
  }
  if { ![llength $inside] || !$outside } {
    return 0
  }
  set entry [odb::dbInst_create $block $master $name]
  foreach {pin pin_net} $connections {
    [$entry findITerm $pin] connect $pin_net
  }
  set entry_net [odb::dbNet_create $block ${name}_net]
  $entry_net setSigType CLOCK
  [$entry findITerm $output] connect $entry_net
  set xs {}
  set ys {}
  foreach iterm $inside {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $entry_net
  }
  set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
  set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
  $entry setLocation $x [expr {$y - $y % [ord::microns_to_dbu 0.27]}]
  $entry setPlacementStatus PLACED
  utl::info FLW 9015 "$name takes the [llength $inside] registers of [$net getName] in the channel, $outside stay."
  if { $driver ne "" } {
    lassign [$driver getLocation] dx dy
    if { $dx > $left && $dx < $right && $dy > $bottom && $dy < $top } {
      set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$outside_xs]] / $outside)}]
      set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$outside_ys]] / $outside)}]
      $driver setLocation $x [expr {$y - $y % [ord::microns_to_dbu 0.27]}]
      $driver setPlacementStatus PLACED
      utl::info FLW 9017 [format "%s stood in the channel at (%.1f, %.1f) um; moved to its %d registers outside, (%.1f, %.1f) um" \
        [$driver getName] [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy] $outside [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  return [llength $inside]
}

set index 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set connections {}
  foreach iterm [$gate getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "GCLK" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if { [::psr_channel_entry [[$gate findITerm GCLK] getNet] [$gate getMaster] clock_gate_channel_$index \
        $connections GCLK $gate] } {
    incr index
  }
}

# Gated branches round the SRAMs
# The SRAMs stand side by side in the middle of the partition. A gate whose registers lie on two
# sides of them (west and south, say) gets a tree whose H centre falls over an SRAM, and the
# builder legalises its buffers to the far edge: in run c10 u_ring's 144 registers outside the
# channel lay west of the SRAMs and under them (x 59.6 to 98.9 um), the tree's centre and all 16
# of its leaves ended in the channel at x = 89.3 um, 23 to 37 um from their registers, and the
# 114 buffers that far registers then get (about 50 ps each) took u_ring/hold[250] to 354.9 ps at
# SS: 114.3 ps of register skew (c9, whose registers lay on one side, 62.1 ps). The registers of
# each gate are therefore grouped by side of the SRAMs (west, east, south, north); the largest
# group stays with the gate, which moves among them if it stands elsewhere, and each other group
# gets a copy of the gate at its centroid, so that every tree lies on one side.
lassign [list \
  [tcl::mathfunc::min {*}[lmap box $sram_boxes {$box xMin}]] \
  [tcl::mathfunc::min {*}[lmap box $sram_boxes {$box yMin}]] \
  [tcl::mathfunc::max {*}[lmap box $sram_boxes {$box xMax}]] \
  [tcl::mathfunc::max {*}[lmap box $sram_boxes {$box yMax}]]] ::psr_sram_x0 ::psr_sram_y0 ::psr_sram_x1 ::psr_sram_y1

proc ::psr_sram_side { x y } {
  if { $x < $::psr_sram_x0 } { return west }
  if { $x > $::psr_sram_x1 } { return east }
  if { $y < $::psr_sram_y0 } { return south }
  if { $y > $::psr_sram_y1 } { return north }
  return inside
}

proc ::psr_centroid { iterms } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
  set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
  return [list $x [expr {$y - $y % [ord::microns_to_dbu 0.27]}]]
}

set side_index 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] || [string match clock_gate_* [$gate getName]] } {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set side [::psr_sram_side $x $y]
    if { $side eq "inside" } {
      continue
    }
    dict lappend groups $side $iterm
  }
  if { [dict size $groups] < 2 } {
    continue
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap side [dict keys $groups] {list $side [llength [dict get $groups $side]]}]]
  set main_side [lindex $ranked 0 0]
  lassign [$gate getLocation] gx gy
  if { [::psr_sram_side $gx $gy] ne $main_side } {
    lassign [::psr_centroid [dict get $groups $main_side]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    utl::info FLW 9018 [format "%s moved to its %d registers %s of the SRAMs, (%.1f, %.1f) um" [$gate getName] \
      [llength [dict get $groups $main_side]] $main_side [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set connections {}
  foreach iterm [$gate getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "GCLK" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  foreach entry [lrange $ranked 1 end] {
    lassign $entry side count
    set name clock_gate_side_$side_index
    incr side_index
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach {pin pin_net} $connections {
      [$copy findITerm $pin] connect $pin_net
    }
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm [dict get $groups $side] {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [::psr_centroid [dict get $groups $side]] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    utl::info FLW 9019 [format "%s takes the %d registers of %s %s of the SRAMs, at (%.1f, %.1f) um; %d stay %s" $name \
      $count [$net getName] $side [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength [dict get $groups $main_side]] $main_side]
  }
}

set clock_net [[$block findBTerm clk] getNet]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set connections [list A $clock_net VDD [$block findNet VDD] VSS [$block findNet VSS]]
::psr_channel_entry $clock_net $buffer_master clock_buffer_channel $connections Y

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

set clock_net [[$block findBTerm clk] getNet]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set connections [list A $clock_net VDD [$block findNet VDD] VSS [$block findNet VSS]]
::psr_channel_entry $clock_net $buffer_master clock_buffer_channel $connections Y

# Before the final database is written: supplies, net names, then the SLVT share

# supplies
# global_connect passes over dont_touch cells, such as the SRAM clock buffers that the tree hook
# adds, so their supply pins are joined by hand.
global_connect
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach {pin net_name} {VDD VDD VSS VSS} {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] ne "NULL" } {
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [$block findNet $net_name]
    $inst setDoNotTouch $held
    utl::info FLW 9023 "[$inst getName]/$pin joined to $net_name."
  }
}

# A net named like an instance stops Yosys reading the netlist, and its SPEF nodes (NAME:N) read
# as that instance's pins, so such a net takes a suffix.
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    utl::info FLW 9022 "Net [$net getName] renamed [$net getName]_net."
    $net rename [$net getName]_net
  }
}

source $::env(PSR_FLOW)/psr_channel/vt_share.tcl

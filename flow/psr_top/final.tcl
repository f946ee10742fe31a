# psr_top before the final database is written: supplies, net names, wire parasitics

# supplies
# global_connect passes over dont_touch cells, and the H-tree and SRAM clock buffers are
# dont_touch, so their supply pins are joined by hand (26 pins in the first routed top).
global_connect
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach {pin net_name} {VDD VDD VSS VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} continue
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [$block findNet $net_name]
    $inst setDoNotTouch $held
    utl::info FLW 875 "[$inst getName]/$pin joined to $net_name"
  }
}

# A net named like an instance stops Yosys reading the netlist (the first routed top's
# clock_tree_delay_0), so such a net takes a suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    utl::info FLW 876 "net [$net getName] renamed [$net getName]_net"
    $net rename [$net getName]_net
  }
}

source [file join [file dirname [info script]] set_rc.tcl]

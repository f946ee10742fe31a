# Clock sinks that the stock tree builder must not see
# The partition clock pins go on the H-tree and the SRAM clock pins on the register
# tree after it is built. Left on, both would join one macro tree far from their
# registers' arrival.
set ::psr_partition_clocks {}
set ::psr_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL"} continue
  if {[$master getName] eq "psr_channel"} {
    lappend ::psr_partition_clocks [$inst getName]
  } else {
    lappend ::psr_sram_clocks [$inst getName]
  }
  $pin disconnect
}
utl::info FLW 851 "[llength $::psr_partition_clocks] partition and [llength $::psr_sram_clocks] SRAM clock pins held off the tree"

# The register tree's upper nets route on M6 and M7.
set_wire_rc -clock -layer M6

# The tree builder finds no clk paths to registers behind a generated clock, and
# then pads the AXI gate's input as if its subtree had no delay. Without axi_clk
# it balances that subtree like any other gated branch. The constraints are read
# again after the tree.
delete_generated_clock [get_clocks axi_clk]

# clock gates among their registers, clones where the registers are spread
source [file join $::env(PSR_ROOT) flow psr_top clock_plan.tcl]
plan_gates $::env(PSR_GATE_SPREAD) $::env(PSR_GATE_CLUSTER)
detailed_placement

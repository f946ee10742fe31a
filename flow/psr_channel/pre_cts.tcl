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

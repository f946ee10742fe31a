# Four scan chains, stitched by location once the cells are placed
source $::env(PSR_FLOW)/common/dft.tcl
stitch_scan_chains scan_in scan_out 4 5.0

# supplies of the buffers that timing-driven placement added
global_connect

# The partial blockage over the SRAM channel has done its work in global placement. Detailed
# placement reads it as a hard one and fails on the cells inside it (DPL-0036, first try), so
# it goes now; the free half of the channel is left for the tree and repair buffers.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
    utl::info FLW 9016 "Partial placement blockage removed after global placement."
  }
}

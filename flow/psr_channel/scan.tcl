# Four scan chains, stitched by location once the cells are placed
source $::env(PSR_FLOW)/common/dft.tcl
stitch_scan_chains scan_in scan_out 4 5.0

# supplies of the buffers that timing-driven placement added
global_connect

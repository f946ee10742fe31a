# Top scan chains 16 to 19, stitched by location after global placement
source [file join $::env(PSR_ROOT) scripts psr_top_scan.tcl]
stitch_top_chains 16 4 5.0

# Setup repair on the global placement, ahead of legalization
# Hold waits for the clock tree, which hangs the SRAM clocks early and removes
# most of the top's hold misses by itself.
estimate_parasitics -placement
repair_timing_helper -setup

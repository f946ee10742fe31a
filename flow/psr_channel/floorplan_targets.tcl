# psr_channel floorplan targets, read by scripts/check_floorplan.tcl
set flow_config flow/psr_channel/config.mk

# The 54% target counts the routed partition, tree, repair and hold buffers in. At global
# placement, before those, the figure is printed only.
set utilization {52.0 56.0}
if {[info exists ::env(PSR_CHECK_STAGE)] && $::env(PSR_CHECK_STAGE) eq "placement"} {
  set utilization {}
}
set keepout {}
set channel_max {}

set macro_orientations {
  fakeram_256x128 {R0 MY}
}

# first matching rule counts
set pin_rules {
  {clk west {middle 0.5}}
  {smp_* north {x_max 25.0}}
  {* west {}}
}

set top_layer M5
set top_supply_layer M5
set scan_chains 4

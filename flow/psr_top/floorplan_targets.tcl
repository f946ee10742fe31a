# psr_top floorplan targets, read by scripts/check_floorplan.tcl
set flow_config flow/psr_top/config.mk

# The keep-out, not the logic, sets the top's die, so its bands are sparse and
# have no utilization target.
set utilization {}
set keepout {corner north_east fraction 0.25}
set channel_max {psr_channel 12.0}

set macro_orientations {
  psr_channel {R0}
  fakeram_256x128 {R0 MY}
  fakeram7_256x256 {R0 MY}
}

# first matching rule counts
set pin_rules {
  {clk west {middle 0.5}}
  {smp0_* south {}}
  {smp1_* south {}}
  {smp2_* north {}}
  {smp3_* north {x_max 250.0}}
  {* west {y_max 245.0}}
}

set top_layer M7
set top_supply_layer M9
set scan_chains 20

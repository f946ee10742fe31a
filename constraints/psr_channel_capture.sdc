# Channel partition, scan capture
set clk_period 10000
set scan_enable 0
source constraints/psr_channel_common.tcl

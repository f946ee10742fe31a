# Channel partition, scan shift
set clk_period 10000
set scan_enable 1
source constraints/psr_channel_common.tcl

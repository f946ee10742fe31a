# Channel partition, functional mode
set clk_period 1000
set scan_enable 0
source constraints/psr_channel_common.tcl

# psr_top hold view of the scan test modes, for the flow's hold sessions
# scan_en is left free, so that shift and capture paths are repaired in one session.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 1 [get_ports test_mode]

set axi_ports_clock clk
source [file join $::env(PSR_CONSTRAINTS) psr_top_interface.sdc]

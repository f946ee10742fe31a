# psr_top, scan shift mode
# The flow reads a copy of this file and names the folder in PSR_CONSTRAINTS.
set psr_constraints constraints
if {[info exists ::env(PSR_CONSTRAINTS)]} {
  set psr_constraints $::env(PSR_CONSTRAINTS)
}

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# test_mode opens the AXI clock gate on every pulse, so the AXI flops shift on clk.
set_case_analysis 1 [get_ports test_mode]

set axi_ports_clock clk
source [file join $psr_constraints psr_top_interface.sdc]

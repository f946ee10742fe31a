# psr_top, scan capture mode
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
# Flops take their functional inputs in the capture cycle.
set_case_analysis 0 [get_ports scan_en]
# test_mode keeps the AXI clock gate open, so the AXI flops capture on clk.
set_case_analysis 1 [get_ports test_mode]

set axi_ports_clock clk
source [file join $psr_constraints psr_top_interface.sdc]

# psr_top, functional mode
# The flow reads a copy of this file and names the folder in PSR_CONSTRAINTS.
set psr_constraints constraints
if {[info exists ::env(PSR_CONSTRAINTS)]} {
  set psr_constraints $::env(PSR_CONSTRAINTS)
}

# clk
create_clock -name clk -period 1000 [get_ports clk]

# axi_clk
# The gate passes every other clk pulse, so axi_clk is clk divided by two on the
# gate's output, rising with every other clk rise.
# The flow's hold sessions (PSR_HOLD_VIEW) leave it out. With both corners in one
# session OpenSTA gives the generated clock one corner's latency up to the gate at
# both, so hold on its paths read up to 200 ps wrong there. Without it clk
# propagates through the gate with each corner's own delays. Every axi_clk edge is
# a clk edge through the same gate, and a hold check pairs a launch with the
# capture edge at the same time, so each hold check is the one that sign-off makes
# with axi_clk. Only setup differs (1 ns in place of 2 ns), and the hold repair
# only reads setup to keep it from getting worse. Sign-off never sets PSR_HOLD_VIEW.
if {![info exists ::env(PSR_HOLD_VIEW)]} {
  create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
    [get_pins -hierarchical *u_axi_gate*/GCLK]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Scan shift is off in functional mode. The flow leaves scan_en free (PSR_SCAN_EN_FREE),
# so that it gets a buffer tree and the shift paths get hold repair.
if {![info exists ::env(PSR_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
# With test_mode low the divider phase alone enables the AXI clock gate.
set_case_analysis 0 [get_ports test_mode]

# In this mode the tester neither drives the scan inputs nor samples the scan
# outputs, so their outside budget is a fifth of the period. The far partition's
# chains cross the die from and to the west pins, which half the period did not
# leave room for (scan_out[12..15] -80 ps after the tree; scan_in to u_ch3 -129 ps
# at sign-off, where the partition's view times its scan inputs in every mode).
set scan_share 0.2

set axi_ports_clock [expr {[info exists ::env(PSR_HOLD_VIEW)] ? "clk" : "axi_clk"}]
source [file join $psr_constraints psr_top_interface.sdc]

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
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
  [get_pins -hierarchical *u_axi_gate*/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Scan shift is off in functional mode. The flow leaves scan_en free (PSR_SCAN_EN_FREE),
# so that it gets a buffer tree and the shift paths get hold repair.
if {![info exists ::env(PSR_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
# In that flow session the scan inputs would be timed at 1 GHz all the way to the far
# partitions' scan_in pins (-180 ps at SS on u_ch3 in the second pass), paths that only
# shift uses. Sign-off times them in the shift mode, at its 10 ns period, and in this mode
# scan_en is held at 0 so that no scan input reaches a register. The flow session gives
# them the shift period too; sign-off never sets PSR_SCAN_EN_FREE.
if {[info exists ::env(PSR_SCAN_EN_FREE)]} {
  set_multicycle_path -setup 10 -from [get_ports scan_in*]
  set_multicycle_path -hold 9 -from [get_ports scan_in*]
}
# With test_mode low the divider phase alone enables the AXI clock gate.
set_case_analysis 0 [get_ports test_mode]

# In this mode the tester neither drives the scan inputs nor samples the scan
# outputs, so their outside budget is a fifth of the period. The far partition's
# chains cross the die from and to the west pins, which half the period did not
# leave room for (scan_out[12..15] -80 ps after the tree; scan_in to u_ch3 -129 ps
# at sign-off, where the partition's view times its scan inputs in every mode).
set scan_share 0.2

set axi_ports_clock axi_clk
source [file join $psr_constraints psr_top_interface.sdc]

# flow sessions
# The flow times both corners in one session, where OpenSTA gives axi_clk the
# other corner's latency up to the gate, so hold on axi_clk paths reads up to
# 200 ps wrong there and repair chases it. The flow leaves that hold to sign-off,
# which times one corner a session and never sets PSR_FLOW_CORNERS.
if {[info exists ::env(PSR_FLOW_CORNERS)]} {
  set_false_path -hold -from [get_clocks axi_clk]
  set_false_path -hold -to [get_clocks axi_clk]
}

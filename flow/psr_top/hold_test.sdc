# psr_top hold view of the scan test modes, for the flow's hold sessions
# scan_en is left free, so that shift and capture paths are repaired in one session.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 1 [get_ports test_mode]

set axi_ports_clock clk
# The AXI ports' budgets refer to the clk register nearest the mean arrival. Sign-off
# chooses it with its three corners loaded, each flow session with one: on run t13
# sign-off's register (u_merge.g_link[0].u_fifo.store[7][20]) was clocked 41.6 ps
# earlier at SS than the one that a session of that corner chose, and sign-off read
# -7.1 ps of hold on s_axi_araddr[5] in shift and capture where the flow's test
# sessions had read +27.3 ps. The flow's test sessions therefore take the AXI inputs
# 50 ps earlier at hold. This tightens the flow only; sign-off keeps the budget.
set axi_input_hold_margin 50
source [file join $::env(PSR_CONSTRAINTS) psr_top_interface.sdc]

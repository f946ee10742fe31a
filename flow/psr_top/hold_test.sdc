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
# earlier at hold, by 50 ps up to run t16. On t16 sign-off's register
# (u_merge.g_link[2].u_fifo.store[3][33]) was clocked at 451.7 ps at SS, 76.2 ps ahead
# of the AXI register it times (u_axi_slave.read_addr[4] at 527.9 ps), and sign-off read
# -37.5 ps on s_axi_araddr[4] in shift and capture where the flow's test sessions had
# left at least +20.0 ps with the 50 ps. A one-corner session on t16's global routes with
# this file took u_trend.u_queue.store[0][17] as the reference (537.6 ps late arrival at
# SS, register mean 515.6 ps), later than sign-off's, and the top's whole clock read
# about 30 ps earlier on sign-off's parasitics (mean 485.6 ps). The margin is 100 ps,
# 12.5 ps more than the 87.5 ps that t16 would have needed with its +20.0 ps.
# This tightens the flow only; sign-off keeps the budget.
set axi_input_hold_margin 100
source [file join $::env(PSR_CONSTRAINTS) psr_top_interface.sdc]

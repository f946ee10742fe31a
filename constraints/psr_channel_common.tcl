# Channel partition constraints, sourced by each mode after clk_period and scan_enable are set

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its instances take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Mode select. The implementation flow sets PSR_SCAN_EN_FREE, so that the scan enable gets its buffer tree
# and the shift paths get hold repair at the functional period.
if { ![info exists ::env(PSR_SCAN_EN_FREE)] } {
  # scan_en is high only while the chains shift, and drives the scan flops and the clock gates' test enables
  set_case_analysis $scan_enable [get_ports scan_en]
}

# boundary loads and drivers
set_load 10 [all_outputs]

# The abstract's timing views are written without a driving cell, because the model would count it into every arc.
if {![info exists ::env(PSR_ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# port groups
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set link_inputs [get_ports {rst_n sum_ready mark_in[*] chan_id[*] cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set scan_enable_input [get_ports scan_en]
set link_outputs [get_ports {sum_valid sum_data[*] mark_out[*] cfg_ack cfg_rdata[*] scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers. Every link port has a flop on each side,
# and this partition keeps 40% of the period for its own flop and buffers, leaving the rest to the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set link_budget [expr {0.6 * $clk_period}]

# The top's boundary flops may be clocked up to 30 ps from the port flops' mean, and the unshared tree adds
# up to 30 ps of OCV. Both are held inside the partition, so the outside path is taken as -60 ps at hold.
set link_hold_budget -60

set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min $link_hold_budget $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min $link_hold_budget $link_outputs

# The scan enable only changes while the clock is slow or stopped, so the top keeps 20% of the period for it
# and the rest is left to its tree of about 4,700 scan flops and clock gates. In functional sign-off it is a constant.
set_input_delay {*}$outside -max [expr {0.2 * $clk_period}] $scan_enable_input
set_input_delay {*}$outside -min $link_hold_budget $scan_enable_input

# Samples have no flop in the top. The top's pin budget is 400 ps, and its wire from the south edge over the
# partition to the sample pins adds at most 100 ps. At hold the top's budget is 0, less the 30 ps arrival
# bound and 15 ps of OCV on the top's part of the tree (5% of 300 ps). The ingress flops then need about
# 55 ps of delay from the pin at the fast corner, which the flow's hold repair pads inside the partition.
set sample_budget 500
set sample_hold_budget -45

set_input_delay {*}$outside -max $sample_budget $sample_inputs
set_input_delay {*}$outside -min $sample_hold_budget $sample_inputs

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

set link_outputs [get_ports {sum_valid sum_data[*] mark_out[*] cfg_ack cfg_rdata[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers. Every link port has a flop on each side.
# The budgets were first set from the plan (the partition keeps 40% of the period on each side of a pin, its
# hold budgets cover the top's arrival bound and OCV with the top's own flop and wire taken as zero), then
# from the flat timing of the top's run t13 with partition run c7, and are now set from the flat timing of
# run t15 with partition run c8 (the margin table of 'make measure-budgets', worst of the four placements,
# func at SS, in the run record of t15), where three budgets were broken while flat timing was met:
#   link inputs, max: the top used up to 693.7 ps (u_ch1/cfg_wdata[0], a path from the access unit in the
#     middle of the die to the far corner of u_ch1) and 659.5 ps on a scan input (u_ch3/scan_in[3]); the
#     budget is 72% of the period (720 ps at the functional clock). Partition run c9 had 55.8 ps of room
#     at 640 ps (cfg_addr[3]), so the partition is closed again on it.
#   link inputs, min: the earliest arrival was 19.4 ps after the mean (FF, shift) and 33.3 ps (SS) on t15;
#     the budget stays -10 ps. At -60 ps the partition padded each link input with about ten BUFx2.
#   link outputs: the top used at most 273.7 ps of its 600 at max (t15), and at min its earliest path was
#     12.1 ps longer than the -60 ps budget asks (FF); the budgets stay 60% and -60 ps.
#   scan outputs: the chain tails cross to the next partition's scan input or to the west pins, and the top
#     used up to 617.7 ps (u_ch3/scan_out[2], func, SS); the max budget is 65% of the period (650 ps), the min
#     budget stays -60 ps (153.3 ps to spare at FF).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set link_input_budget [expr {0.72 * $clk_period}]
set link_output_budget [expr {0.6 * $clk_period}]
set scan_output_budget [expr {0.65 * $clk_period}]
set link_input_hold_budget -10
set link_output_hold_budget -60

set_input_delay {*}$outside -max $link_input_budget $link_inputs
set_input_delay {*}$outside -min $link_input_hold_budget $link_inputs
set_output_delay {*}$outside -max $link_output_budget $link_outputs
set_output_delay {*}$outside -min $link_output_hold_budget $link_outputs
set_output_delay {*}$outside -max $scan_output_budget $scan_outputs
set_output_delay {*}$outside -min $link_output_hold_budget $scan_outputs

# The scan enable only changes while the clock is slow or stopped, so the top keeps 20% of the period for it
# and the rest is left to its tree of about 4,700 scan flops and clock gates. In functional sign-off it is a
# constant. Its earliest arrival on t13 was 291 ps after the mean or later (FF).
set_input_delay {*}$outside -max [expr {0.2 * $clk_period}] $scan_enable_input
set_input_delay {*}$outside -min $link_input_hold_budget $scan_enable_input

# Samples have no flop in the top. The top's pin budget is 400 ps, and its wire from the edge over the
# partition to the sample pins took up to 180.3 ps on t13 (u_ch1/smp_data[89], 580.3 ps in all). On t15 the
# top used the 620 ps budget to within 0.05 ps (u_ch0/smp_data[94]): its flow times the sample paths through
# the partition's view and stops at zero slack, and c8's view left no room beyond the budget. The budget is
# 650 ps, 30 ps over t15's use; partition run c9 had 29.4 ps of room at 620 ps. At hold the earliest arrival
# was 26.0 ps after the mean (t15, FF); the budget is -10 ps.
set sample_budget 650
set sample_hold_budget -10

set_input_delay {*}$outside -max $sample_budget $sample_inputs
set_input_delay {*}$outside -min $sample_hold_budget $sample_inputs

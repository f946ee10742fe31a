# psr_top derates, drivers, loads and port budgets shared by every mode
# Expects the clocks and case analysis, and axi_ports_clock naming the clock of the AXI ports.

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival $axi_ports_clock]

# samples
set sample_ports [get_ports {smp0_* smp1_* smp2_* smp3_*}]
set_input_delay {*}$core_clock -max 400 $sample_ports
set_input_delay {*}$core_clock -min 0 $sample_ports

# time base
set_input_delay {*}$core_clock -max 550 [get_ports timebase_sync]
set_input_delay {*}$core_clock -min 0 [get_ports timebase_sync]

# AXI phase
# The outside master decodes axi_phase into its AXI handshake logic, so it gets
# half the cycle, the same share as the AXI ports.
set_output_delay {*}$core_clock -max 500 [get_ports axi_phase]
set_output_delay {*}$core_clock -min 0 [get_ports axi_phase]

# AXI4-Lite and interrupt
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_bready
  s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
  s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay {*}$axi_clock -max 1000 $axi_inputs
# The implementation flow's test-mode hold sessions set axi_input_hold_margin (see
# flow/psr_top/hold_test.sdc); sign-off leaves it at 0.
if {![info exists axi_input_hold_margin]} { set axi_input_hold_margin 0 }
set_input_delay {*}$axi_clock -min [expr {-$axi_input_hold_margin}] $axi_inputs
set_output_delay {*}$axi_clock -max 1000 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# scan
# The tester gets half the clock period on each side of the scan ports. A mode may
# set scan_share lower where the tester neither drives nor samples them.
if {![info exists scan_share]} { set scan_share 0.5 }
set scan_budget [expr {[get_property [get_clocks clk] period] * $scan_share}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# resets
set reset_ports [get_ports {rst_n axi_rst_n}]
set_input_delay 0 -clock clk $reset_ports
# rst_n and axi_rst_n are asynchronous and enter two-flop synchronizers on clk.
# The bound keeps the wire to the first stage within half a cycle.
set_max_delay 500 -ignore_clock_latency -from $reset_ports
# Asynchronous inputs have no hold relation with clk, and the synchronizer absorbs any.
set_false_path -hold -from $reset_ports

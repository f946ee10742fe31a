# Dugong-PSR top level: the specification's limits
kind = "block"
kit = "asap7"
# Planned size corrected at the trial synthesis: about 47,000 cells of the top's own logic
# (merge FIFOs and histogram update queues), against the first estimate of 16,000.
cells = 94000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x256 = 5.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["smp*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["timebase_sync"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput, from the workload run's lines FIGURE lanes, FIGURE gsps_per_channel and FIGURE summaries_lost
[[goal]]
figure = "bench_lanes"
min = 3
max = 6

[[goal]]
figure = "sustained_rate"
value = "bench_gsps_per_channel / bench_lanes"
min = 1.0

[[goal]]
figure = "bench_summaries_lost"
max = 0

# outline at RTL freeze: 344 x 344 um, from the keep-out rule on a 117 um partition
[[goal]]
figure = "die_area_um2"
max = 118336

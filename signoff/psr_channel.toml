# Channel partition: implementation settings for the sign-off run
include = "signoff/psr_channel.limits.toml"
design = "designs/psr_channel.json"

[files]
synth = "build/psr_channel/results/asap7/psr_channel/base/1_2_yosys.v"
odb = "build/psr_channel/results/asap7/psr_channel/base/6_final.odb"
gds = "build/psr_channel/results/asap7/psr_channel/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# the top's trend SRAM, met only in the bench around the partition
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/psr_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psr_channel_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/psr_channel_capture.sdc"]

# Port budgets of the partition: one set for all four placements, as the partition's constraints
# write them (constraints/psr_channel_common.tcl gives the reasons). They follow the shares that the
# top used in flat timing of run t15 with c8, with room to spare: link and scan inputs 72% of the
# period and -10 ps, samples 650 ps and -10 ps, link outputs 60% and -60 ps, scan outputs 65% and -60 ps.
[[timing.port]]
name = ["smp_valid", "smp_data*"]
modes = ["func"]
input_ns = [-0.01, 0.65]

[[timing.port]]
name = ["smp_valid", "smp_data*"]
modes = ["shift", "capture"]
input_ns = [-0.01, 0.65]

[[timing.port]]
name = ["rst_n", "sum_ready", "mark_in*", "chan_id*", "cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "scan_in*"]
modes = ["func"]
input_ns = [-0.01, 0.72]

[[timing.port]]
name = ["rst_n", "sum_ready", "mark_in*", "chan_id*", "cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "scan_in*"]
modes = ["shift", "capture"]
input_ns = [-0.01, 7.2]

# The scan enable changes only while the clock is slow or stopped, so the top keeps a fifth
# of the period for it, as the partition's constraints write.
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [-0.01, 0.2]

[[timing.port]]
name = ["scan_en"]
modes = ["shift", "capture"]
input_ns = [-0.01, 2.0]

[[timing.port]]
name = ["sum_valid", "sum_data*", "mark_out*", "cfg_ack", "cfg_rdata*"]
modes = ["func"]
output_ns = [-0.06, 0.6]

[[timing.port]]
name = ["sum_valid", "sum_data*", "mark_out*", "cfg_ack", "cfg_rdata*"]
modes = ["shift", "capture"]
output_ns = [-0.06, 6.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.06, 0.65]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "capture"]
output_ns = [-0.06, 6.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The configuration bus is a full 32-bit word, and no channel register has a field above bit 27.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no channel register has a field above bit 27 of the 32-bit configuration word"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains after placement"

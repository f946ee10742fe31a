# Top level: implementation settings for the sign-off run
include = "signoff/psr_top.limits.toml"
design = "designs/psr_top.json"
patience = 4

[vars]
channel_views = "build/psr_channel/abstract"

[files]
synth = "build/psr_top/results/asap7/psr_top/base/1_2_yosys.v"
odb = "build/psr_top/results/asap7/psr_top/base/6_final.odb"
gds = "build/psr_top/results/asap7/psr_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "psr_channel"
lef = "$channel_views/psr_channel.lef"
gds = "build/psr_channel/results/asap7/psr_channel/base/6_final.gds"
lib = { slow = "$channel_views/psr_channel_ss.lib", typical = "$channel_views/psr_channel_tt.lib", fast = "$channel_views/psr_channel_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/psr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psr_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/psr_top_capture.sdc"]

# Port budgets beyond the specification's: the scan ports and axi_phase in functional mode,
# and every port in the test modes, as the mode's SDC writes them.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["axi_phase"]
modes = ["func"]
output_ns = [0.0, 0.5]

# The tester does not sample the scan outputs in functional mode.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["smp*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["timebase_sync"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["axi_phase"]
modes = ["shift", "capture"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and stitched into four chains after placement"

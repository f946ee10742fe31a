# Top level: implementation settings for the sign-off run
include = "signoff/psr_top.limits.toml"
design = "designs/psr_top.json"
patience = 4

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
lef = "build/psr_channel/abstract/psr_channel.lef"
gds = "build/psr_channel/results/asap7/psr_channel/base/6_final.gds"
lib = { slow = "build/psr_channel/abstract/psr_channel_ss.lib", fast = "build/psr_channel/abstract/psr_channel_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/psr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psr_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/psr_top_capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and stitched into four chains after placement"

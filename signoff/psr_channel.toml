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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains after placement"

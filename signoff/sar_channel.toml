include = "signoff/sar_channel.limits.toml"
design = "designs/sar_channel.json"

[files]
synth = "build/sar_channel/results/asap7/sar_channel/base/1_2_yosys.v"
odb = "build/sar_channel/results/asap7/sar_channel/base/6_final.odb"
gds = "build/sar_channel/results/asap7/sar_channel/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/sar_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/sar_channel.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after synthesis and chains are stitched after global placement"

include = "signoff/ananas_sar.limits.toml"
design = "design.json"

[files]
synth = "build/ananas_sar/results/asap7/ananas_sar/base/1_2_yosys.v"
odb = "build/ananas_sar/results/asap7/ananas_sar/base/6_final.odb"
gds = "build/ananas_sar/results/asap7/ananas_sar/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ananas_sar.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ananas_sar.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "sar_channel"
lef = "build/sar_channel/views/sar_channel.lef"
gds = "build/sar_channel/results/asap7/sar_channel/base/6_final.gds"
lib = { slow = "build/sar_channel/views/sar_channel_slow.lib", typical = "build/sar_channel/views/sar_channel_typical.lib", fast = "build/sar_channel/views/sar_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after synthesis and chains are stitched after global placement"

# scan ports, which the locked limits leave to the implementation
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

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

# the bench runs the whole block, whose pool holds this macro
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after synthesis and chains are stitched after global placement"

# partition port budgets, the top budget less the wire across the band or to the south pins
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["pool_*", "cfg_*", "stat_*", "clk_phase*", "rst_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_ns = [0.0, 1.04]
output_ns = [0.0, 1.04]

[[timing.port]]
name = ["qp_*"]
modes = ["func"]
input_ns = [0.0, 2.1]
output_ns = [0.0, 2.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

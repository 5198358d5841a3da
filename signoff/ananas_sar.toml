include = "signoff/ananas_sar.limits.toml"
design = "design.json"
# about 120,000 cells a partition: every tool gets three times its usual time-out
patience = 3

# make signoff BUILD=... points the run at another build folder
[vars]
build = "build"
# the partition's views that stand for it; CI's early run takes the placed ones
views = "views-final"

[files]
synth = "$build/ananas_sar/results/asap7/ananas_sar/base/1_2_yosys.v"
odb = "$build/ananas_sar/results/asap7/ananas_sar/base/6_final.odb"
gds = "$build/ananas_sar/results/asap7/ananas_sar/base/6_final.gds"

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
lef = "$build/sar_channel/$views/sar_channel.lef"
gds = "$build/sar_channel/results/asap7/sar_channel/base/6_final.gds"
lib = { slow = "$build/sar_channel/$views/sar_channel_slow.lib", typical = "$build/sar_channel/$views/sar_channel_typical.lib", fast = "$build/sar_channel/$views/sar_channel_fast.lib" }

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

# structure
# the bits that the partitions hold constant are driven by the top itself, because a tied partition
# pin has no arc in the partition's timing view (Ananas-SAR interface, sections Top-level ports and
# Partition ports)
[[allow]]
what = "constant_output"
names = ["link_tx_empty[0]", "link_tx_empty[4]", "link_tx_empty[8]", "link_tx_empty[12]", "mac_tx_empty[0]", "mac_tx_empty[5]", "mac_tx_empty[10]", "mac_tx_empty[15]"]
reason = "an InfiniBand packet and a RoCEv2 frame both end 2 bytes past a multiple of 4, so the count of unused bytes in the last word is even and bit 0 of each channel's link_tx_empty and mac_tx_empty is 0"

[[allow]]
what = "constant_output"
names = ["qp_out_record[0]", "qp_out_record[1]", "qp_out_record[2]", "qp_out_record[3]", "qp_out_record[4]", "qp_out_record[5]", "qp_out_record[6]", "qp_out_record[7]", "qp_out_record[8]", "qp_out_record[9]", "qp_out_record[10]", "qp_out_record[11]", "qp_out_record[12]", "qp_out_record[13]", "qp_out_record[14]", "qp_out_record[15]", "qp_out_record[16]", "qp_out_record[17]", "qp_out_record[18]", "qp_out_record[19]", "qp_out_record[20]", "qp_out_record[21]", "qp_out_record[22]", "qp_out_record[23]", "qp_out_record[24]", "qp_out_record[25]", "qp_out_record[26]", "qp_out_record[27]", "qp_out_record[28]", "qp_out_record[29]", "qp_out_record[30]", "qp_out_record[31]", "qp_out_record[32]", "qp_out_record[33]", "qp_out_record[34]", "qp_out_record[35]", "qp_out_record[95]", "qp_out_record[96]", "qp_out_record[97]", "qp_out_record[98]", "qp_out_record[99]", "qp_out_record[100]", "qp_out_record[101]", "qp_out_record[102]", "qp_out_record[103]", "qp_out_record[104]", "qp_out_record[105]", "qp_out_record[106]", "qp_out_record[107]", "qp_out_record[108]", "qp_out_record[109]", "qp_out_record[110]", "qp_out_record[111]", "qp_out_record[112]", "qp_out_record[113]", "qp_out_record[114]", "qp_out_record[115]", "qp_out_record[116]", "qp_out_record[117]", "qp_out_record[118]", "qp_out_record[119]", "qp_out_record[120]", "qp_out_record[121]", "qp_out_record[122]", "qp_out_record[123]", "qp_out_record[124]", "qp_out_record[125]", "qp_out_record[126]", "qp_out_record[127]", "qp_out_record[128]", "qp_out_record[129]", "qp_out_record[130]", "qp_out_record[131]", "qp_out_record[191]", "qp_out_record[192]", "qp_out_record[193]", "qp_out_record[194]", "qp_out_record[195]", "qp_out_record[196]", "qp_out_record[197]", "qp_out_record[198]", "qp_out_record[199]", "qp_out_record[200]", "qp_out_record[201]", "qp_out_record[202]", "qp_out_record[203]", "qp_out_record[204]", "qp_out_record[205]", "qp_out_record[206]", "qp_out_record[207]", "qp_out_record[208]", "qp_out_record[209]", "qp_out_record[210]", "qp_out_record[211]", "qp_out_record[212]", "qp_out_record[213]", "qp_out_record[214]", "qp_out_record[215]", "qp_out_record[216]", "qp_out_record[217]", "qp_out_record[218]", "qp_out_record[219]", "qp_out_record[220]", "qp_out_record[221]", "qp_out_record[222]", "qp_out_record[223]", "qp_out_record[224]", "qp_out_record[225]", "qp_out_record[226]", "qp_out_record[227]", "qp_out_record[287]", "qp_out_record[288]", "qp_out_record[289]", "qp_out_record[290]", "qp_out_record[291]", "qp_out_record[292]", "qp_out_record[293]", "qp_out_record[294]", "qp_out_record[295]", "qp_out_record[296]", "qp_out_record[297]", "qp_out_record[298]", "qp_out_record[299]", "qp_out_record[300]", "qp_out_record[301]", "qp_out_record[302]", "qp_out_record[303]", "qp_out_record[304]", "qp_out_record[305]", "qp_out_record[306]", "qp_out_record[307]", "qp_out_record[308]", "qp_out_record[309]", "qp_out_record[310]", "qp_out_record[311]", "qp_out_record[312]", "qp_out_record[313]", "qp_out_record[314]", "qp_out_record[315]", "qp_out_record[316]", "qp_out_record[317]", "qp_out_record[318]", "qp_out_record[319]", "qp_out_record[320]", "qp_out_record[321]", "qp_out_record[322]", "qp_out_record[323]", "qp_out_record[383]"]
reason = "qp_out records carry fields only in bits 94:36 of each channel's 96 bits, and no record type reaches 8, so bits 35:0 and 95 are 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching places where a chain passes from one clock tree to another"

# APB handshake between pclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
reason = "the request level of the four-phase APB handshake, taken into clk_core by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack", "u_regs.core_running"]
reason = "the acknowledge level of the handshake, and the flag that the core is out of reset, each taken into pclk by a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_addr", "u_regs.hold_wdata", "u_regs.hold_write"]
reason = "the access is held on pclk while the request is up, and the core loads it once on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_error"]
reason = "the result is held on clk_core while the acknowledge is up, and the front end loads it on the synchronized acknowledge"

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "presetn is asserted at any time and reaches only the two-stage synchronizer of the APB front end on pclk"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "rst_core_n is asserted at any time and reaches only the two-stage synchronizer on clk_core, whose output resets every core and divided domain"

# partition pins
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_channel_*.scan_in"]
modes = ["func"]
reason = "scan_in feeds only the scan input of the first flip-flop of each chain inside the partition, which scan_en at 0 deselects in func mode, and its setup false path makes it look asynchronous"

# the last chain ends on the pclk registers, which the stitch puts after every register clocked
# from a port (flow/common/scan_stitch.tcl), so its scan_out leaves a pclk register of u_regs;
# which one follows placement (run 26: u_running_sync.sync_out, run 27: u_ack_sync.sync_out)
[[crossing]]
scheme = "other"
from = ["u_regs.*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out carries chain data only in shift, where scan_mode selects clk_core at the pclk bypass gate and the register is a clk_core register; in func its value is not used and the SDC leaves its setup unbounded"

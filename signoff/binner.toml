# the top at 850 MHz, laid out since release 1.5 from the synthesis of
# release 1.1's sources; locked limits, and the bump points that the top's
# grid writes
include = ["signoff/binner.limits.toml", "signoff/binner_bumps.toml"]
design = "designs/binner.json"
patience = 4

[files]
synth = "build/eco/counter_clear/synth/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/binner.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/binner.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "binner_partition"
lef = "build/partition/views/binner_partition.lef"
gds = "build/partition/final.gds"
lib = { slow = "build/partition/views/binner_partition_SS.lib", typical = "build/partition/views/binner_partition_TT.lib", fast = "build/partition/views/binner_partition_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four chains are stitched by location after global placement, and the partitions' chains are stitched inside their own layout"

# resets: the core reset is timed like the geometry stream, the AXI reset
# like the AXI port
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_rst_n"
input_ns = [0.0, 1.18]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan ports carry no data in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.235]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# shift mode: the tester keeps the functional budgets on the functional
# ports and takes 30% of its cycle each way on the scan ports
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "geom_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rast*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "the registers are 32-bit words, so address bits 1:0 are ignored, and no writable field lies above bit 16, so write data bits 31:17 and the strobe of byte 3 select nothing"

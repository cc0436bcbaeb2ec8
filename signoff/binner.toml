include = "signoff/binner.limits.toml"
design = "designs/binner.json"
patience = 4

[files]
synth = "build/synth/binner/synth.v"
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

# bump points under 16 um bumps at a 50 um pitch on M9, VSS offset by half a
# pitch; written by flow/top/power.tcl from the top's outline (build/top/power_sources.toml)
[power]
sources.VDD = [["M9", 18.200, 25.000], ["M9", 29.000, 25.000], ["M9", 18.200, 75.000], ["M9", 29.000, 75.000], ["M9", 18.200, 125.000], ["M9", 29.000, 125.000], ["M9", 18.200, 175.000], ["M9", 29.000, 175.000], ["M9", 18.200, 225.000], ["M9", 29.000, 225.000], ["M9", 18.200, 275.000], ["M9", 29.000, 275.000], ["M9", 72.200, 25.000], ["M9", 83.000, 25.000], ["M9", 72.200, 75.000], ["M9", 83.000, 75.000], ["M9", 72.200, 125.000], ["M9", 83.000, 125.000], ["M9", 72.200, 175.000], ["M9", 83.000, 175.000], ["M9", 72.200, 225.000], ["M9", 83.000, 225.000], ["M9", 72.200, 275.000], ["M9", 83.000, 275.000], ["M9", 126.200, 25.000], ["M9", 126.200, 75.000], ["M9", 126.200, 125.000], ["M9", 126.200, 175.000], ["M9", 126.200, 225.000], ["M9", 126.200, 275.000], ["M9", 169.400, 25.000], ["M9", 180.200, 25.000], ["M9", 169.400, 75.000], ["M9", 180.200, 75.000], ["M9", 169.400, 125.000], ["M9", 180.200, 125.000], ["M9", 169.400, 175.000], ["M9", 180.200, 175.000], ["M9", 169.400, 225.000], ["M9", 180.200, 225.000], ["M9", 169.400, 275.000], ["M9", 180.200, 275.000], ["M9", 223.400, 25.000], ["M9", 223.400, 75.000], ["M9", 223.400, 125.000], ["M9", 223.400, 175.000], ["M9", 223.400, 225.000], ["M9", 223.400, 275.000], ["M9", 277.400, 25.000], ["M9", 277.400, 75.000], ["M9", 277.400, 125.000], ["M9", 277.400, 175.000], ["M9", 277.400, 225.000], ["M9", 277.400, 275.000], ["M9", 320.600, 25.000], ["M9", 331.400, 25.000], ["M9", 320.600, 75.000], ["M9", 331.400, 75.000], ["M9", 320.600, 125.000], ["M9", 331.400, 125.000], ["M9", 320.600, 175.000], ["M9", 331.400, 175.000], ["M9", 320.600, 225.000], ["M9", 331.400, 225.000], ["M9", 320.600, 275.000], ["M9", 331.400, 275.000], ["M9", 374.600, 25.000], ["M9", 374.600, 75.000], ["M9", 374.600, 125.000], ["M9", 374.600, 175.000], ["M9", 374.600, 225.000], ["M9", 374.600, 275.000], ["M9", 417.800, 25.000], ["M9", 428.600, 25.000], ["M9", 417.800, 75.000], ["M9", 428.600, 75.000], ["M9", 417.800, 125.000], ["M9", 428.600, 125.000], ["M9", 417.800, 175.000], ["M9", 428.600, 175.000], ["M9", 417.800, 225.000], ["M9", 428.600, 225.000], ["M9", 417.800, 275.000], ["M9", 428.600, 275.000], ["M9", 471.800, 25.000], ["M9", 482.600, 25.000], ["M9", 471.800, 75.000], ["M9", 482.600, 75.000], ["M9", 471.800, 125.000], ["M9", 482.600, 125.000], ["M9", 471.800, 175.000], ["M9", 482.600, 175.000], ["M9", 471.800, 225.000], ["M9", 482.600, 225.000], ["M9", 471.800, 275.000], ["M9", 482.600, 275.000], ["M9", 525.800, 25.000], ["M9", 525.800, 75.000], ["M9", 525.800, 125.000], ["M9", 525.800, 175.000], ["M9", 525.800, 225.000], ["M9", 525.800, 275.000]]
sources.VSS = [["M9", 45.200, 50.000], ["M9", 56.000, 50.000], ["M9", 45.200, 100.000], ["M9", 56.000, 100.000], ["M9", 45.200, 150.000], ["M9", 56.000, 150.000], ["M9", 45.200, 200.000], ["M9", 56.000, 200.000], ["M9", 45.200, 250.000], ["M9", 56.000, 250.000], ["M9", 99.200, 50.000], ["M9", 99.200, 100.000], ["M9", 99.200, 150.000], ["M9", 99.200, 200.000], ["M9", 99.200, 250.000], ["M9", 142.400, 50.000], ["M9", 153.200, 50.000], ["M9", 142.400, 100.000], ["M9", 153.200, 100.000], ["M9", 142.400, 150.000], ["M9", 153.200, 150.000], ["M9", 142.400, 200.000], ["M9", 153.200, 200.000], ["M9", 142.400, 250.000], ["M9", 153.200, 250.000], ["M9", 196.400, 50.000], ["M9", 207.200, 50.000], ["M9", 196.400, 100.000], ["M9", 207.200, 100.000], ["M9", 196.400, 150.000], ["M9", 207.200, 150.000], ["M9", 196.400, 200.000], ["M9", 207.200, 200.000], ["M9", 196.400, 250.000], ["M9", 207.200, 250.000], ["M9", 250.400, 50.000], ["M9", 250.400, 100.000], ["M9", 250.400, 150.000], ["M9", 250.400, 200.000], ["M9", 250.400, 250.000], ["M9", 293.600, 50.000], ["M9", 304.400, 50.000], ["M9", 293.600, 100.000], ["M9", 304.400, 100.000], ["M9", 293.600, 150.000], ["M9", 304.400, 150.000], ["M9", 293.600, 200.000], ["M9", 304.400, 200.000], ["M9", 293.600, 250.000], ["M9", 304.400, 250.000], ["M9", 347.600, 50.000], ["M9", 347.600, 100.000], ["M9", 347.600, 150.000], ["M9", 347.600, 200.000], ["M9", 347.600, 250.000], ["M9", 401.600, 50.000], ["M9", 401.600, 100.000], ["M9", 401.600, 150.000], ["M9", 401.600, 200.000], ["M9", 401.600, 250.000], ["M9", 444.800, 50.000], ["M9", 455.600, 50.000], ["M9", 444.800, 100.000], ["M9", 455.600, 100.000], ["M9", 444.800, 150.000], ["M9", 455.600, 150.000], ["M9", 444.800, 200.000], ["M9", 455.600, 200.000], ["M9", 444.800, 250.000], ["M9", 455.600, 250.000], ["M9", 498.800, 50.000], ["M9", 498.800, 100.000], ["M9", 498.800, 150.000], ["M9", 498.800, 200.000], ["M9", 498.800, 250.000], ["M9", 542.000, 50.000], ["M9", 552.800, 50.000], ["M9", 542.000, 100.000], ["M9", 552.800, 100.000], ["M9", 542.000, 150.000], ["M9", 552.800, 150.000], ["M9", 542.000, 200.000], ["M9", 552.800, 200.000], ["M9", 542.000, 250.000], ["M9", 552.800, 250.000]]

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "the registers are 32-bit words, so address bits 1:0 are ignored, and no writable field lies above bit 16, so write data bits 31:17 and the strobe of byte 3 select nothing"

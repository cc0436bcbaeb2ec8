# the 900 MHz grade of release 1.1, a new implementation of the top from
# the synthesis of release 1.1's sources, judged against the grade's locked
# limits and release 1.1's bump points; since release 1.3 its partitions'
# SRAM clock pins are gated
include = ["signoff/binner_900.limits.toml", "signoff/binner_bumps.toml"]
name = "binner_900"
design = "designs/binner_900.json"
patience = 4

[files]
synth = "build/grade_900/eco/counter_clear/synth/synth.v"
def = "build/grade_900/top/final.def"
gds = "build/grade_900/top/final.gds"

# The grade replaces release 1.1 in the chip, so its face is release 1.1's:
# the same outline, ports, pins and pin order, which the 850 MHz top of the
# same build keeps. Everything inside is laid out anew, so placement,
# netlist, logic, clock trees and layers are not kept.
[frozen]
start = "build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/binner_900.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/binner_900.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "binner_partition"
lef = "build/grade_900/partition/views/binner_partition.lef"
gds = "build/grade_900/partition/final.gds"
lib = { slow = "build/grade_900/partition/views/binner_partition_SS.lib", typical = "build/grade_900/partition/views/binner_partition_TT.lib", fast = "build/grade_900/partition/views/binner_partition_FF.lib" }
# the grade's partition is judged by its own configuration
report = "build/signoff/binner_partition_900/report.json"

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

# release 1.3: eight partitions with their SRAMs clocked only in their
# enabled cycles
[[goal]]
figure = "power_mw"
max = 170

# release 1.4: the top takes the hold of the partitions' raised input
# budgets within this area (release 1.3: 1,781.9 um2)
[[goal]]
figure = "cell_area_um2"
max = 1850

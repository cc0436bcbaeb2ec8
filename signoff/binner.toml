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

# bump points: each M9 strap under a 16 um bump, at the pad's centre line and
# a third of the pad above and below it where the strap runs, bumps 50 um
# apart on each rail with VSS offset by half a pitch; written by
# flow/top/pdn.tcl into build/top/power_sources.toml from the top's grid
[power]
sources.VDD = [["M9", 20.900, 19.667], ["M9", 20.900, 25.000], ["M9", 20.900, 30.333], ["M9", 26.300, 19.667], ["M9", 26.300, 25.000], ["M9", 26.300, 30.333], ["M9", 31.700, 19.667], ["M9", 31.700, 25.000], ["M9", 31.700, 30.333], ["M9", 20.900, 69.667], ["M9", 20.900, 75.000], ["M9", 20.900, 80.333], ["M9", 26.300, 69.667], ["M9", 26.300, 75.000], ["M9", 26.300, 80.333], ["M9", 31.700, 69.667], ["M9", 31.700, 75.000], ["M9", 31.700, 80.333], ["M9", 20.900, 119.667], ["M9", 20.900, 125.000], ["M9", 20.900, 130.333], ["M9", 26.300, 119.667], ["M9", 26.300, 125.000], ["M9", 26.300, 130.333], ["M9", 31.700, 119.667], ["M9", 31.700, 125.000], ["M9", 31.700, 130.333], ["M9", 20.900, 169.667], ["M9", 20.900, 175.000], ["M9", 20.900, 180.333], ["M9", 26.300, 169.667], ["M9", 26.300, 175.000], ["M9", 26.300, 180.333], ["M9", 31.700, 169.667], ["M9", 31.700, 175.000], ["M9", 31.700, 180.333], ["M9", 20.900, 219.667], ["M9", 20.900, 225.000], ["M9", 20.900, 230.333], ["M9", 26.300, 219.667], ["M9", 26.300, 225.000], ["M9", 26.300, 230.333], ["M9", 31.700, 219.667], ["M9", 31.700, 225.000], ["M9", 31.700, 230.333], ["M9", 20.900, 269.667], ["M9", 20.900, 275.000], ["M9", 20.900, 280.333], ["M9", 26.300, 269.667], ["M9", 26.300, 275.000], ["M9", 26.300, 280.333], ["M9", 31.700, 269.667], ["M9", 31.700, 275.000], ["M9", 31.700, 280.333], ["M9", 69.500, 19.667], ["M9", 69.500, 25.000], ["M9", 69.500, 30.333], ["M9", 74.900, 19.667], ["M9", 74.900, 25.000], ["M9", 74.900, 30.333], ["M9", 80.300, 19.667], ["M9", 80.300, 25.000], ["M9", 80.300, 30.333], ["M9", 69.500, 69.667], ["M9", 69.500, 75.000], ["M9", 69.500, 80.333], ["M9", 74.900, 69.667], ["M9", 74.900, 75.000], ["M9", 74.900, 80.333], ["M9", 80.300, 69.667], ["M9", 80.300, 75.000], ["M9", 80.300, 80.333], ["M9", 69.500, 119.667], ["M9", 69.500, 125.000], ["M9", 69.500, 130.333], ["M9", 74.900, 119.667], ["M9", 74.900, 125.000], ["M9", 74.900, 130.333], ["M9", 80.300, 119.667], ["M9", 80.300, 125.000], ["M9", 80.300, 130.333], ["M9", 69.500, 169.667], ["M9", 69.500, 175.000], ["M9", 69.500, 180.333], ["M9", 74.900, 169.667], ["M9", 74.900, 175.000], ["M9", 74.900, 180.333], ["M9", 80.300, 169.667], ["M9", 80.300, 175.000], ["M9", 80.300, 180.333], ["M9", 69.500, 219.667], ["M9", 69.500, 225.000], ["M9", 69.500, 230.333], ["M9", 74.900, 219.667], ["M9", 74.900, 225.000], ["M9", 74.900, 230.333], ["M9", 80.300, 219.667], ["M9", 80.300, 225.000], ["M9", 80.300, 230.333], ["M9", 69.500, 269.667], ["M9", 69.500, 275.000], ["M9", 69.500, 280.333], ["M9", 74.900, 269.667], ["M9", 74.900, 275.000], ["M9", 74.900, 280.333], ["M9", 80.300, 269.667], ["M9", 80.300, 275.000], ["M9", 80.300, 280.333], ["M9", 118.100, 19.667], ["M9", 118.100, 25.000], ["M9", 118.100, 30.333], ["M9", 123.500, 19.667], ["M9", 123.500, 25.000], ["M9", 123.500, 30.333], ["M9", 128.900, 19.667], ["M9", 128.900, 25.000], ["M9", 128.900, 30.333], ["M9", 118.100, 69.667], ["M9", 118.100, 75.000], ["M9", 118.100, 80.333], ["M9", 123.500, 69.667], ["M9", 123.500, 75.000], ["M9", 123.500, 80.333], ["M9", 128.900, 69.667], ["M9", 128.900, 75.000], ["M9", 128.900, 80.333], ["M9", 118.100, 119.667], ["M9", 118.100, 125.000], ["M9", 118.100, 130.333], ["M9", 123.500, 119.667], ["M9", 123.500, 125.000], ["M9", 123.500, 130.333], ["M9", 128.900, 119.667], ["M9", 128.900, 125.000], ["M9", 128.900, 130.333], ["M9", 118.100, 169.667], ["M9", 118.100, 175.000], ["M9", 118.100, 180.333], ["M9", 123.500, 169.667], ["M9", 123.500, 175.000], ["M9", 123.500, 180.333], ["M9", 128.900, 169.667], ["M9", 128.900, 175.000], ["M9", 128.900, 180.333], ["M9", 118.100, 219.667], ["M9", 118.100, 225.000], ["M9", 118.100, 230.333], ["M9", 123.500, 219.667], ["M9", 123.500, 225.000], ["M9", 123.500, 230.333], ["M9", 128.900, 219.667], ["M9", 128.900, 225.000], ["M9", 128.900, 230.333], ["M9", 118.100, 269.667], ["M9", 118.100, 275.000], ["M9", 118.100, 280.333], ["M9", 123.500, 269.667], ["M9", 123.500, 275.000], ["M9", 123.500, 280.333], ["M9", 128.900, 269.667], ["M9", 128.900, 275.000], ["M9", 128.900, 280.333], ["M9", 172.100, 19.667], ["M9", 172.100, 25.000], ["M9", 172.100, 30.333], ["M9", 177.500, 19.667], ["M9", 177.500, 25.000], ["M9", 177.500, 30.333], ["M9", 182.900, 19.667], ["M9", 182.900, 25.000], ["M9", 182.900, 30.333], ["M9", 172.100, 69.667], ["M9", 172.100, 75.000], ["M9", 172.100, 80.333], ["M9", 177.500, 69.667], ["M9", 177.500, 75.000], ["M9", 177.500, 80.333], ["M9", 182.900, 69.667], ["M9", 182.900, 75.000], ["M9", 182.900, 80.333], ["M9", 172.100, 119.667], ["M9", 172.100, 125.000], ["M9", 172.100, 130.333], ["M9", 177.500, 119.667], ["M9", 177.500, 125.000], ["M9", 177.500, 130.333], ["M9", 182.900, 119.667], ["M9", 182.900, 125.000], ["M9", 182.900, 130.333], ["M9", 172.100, 169.667], ["M9", 172.100, 175.000], ["M9", 172.100, 180.333], ["M9", 177.500, 169.667], ["M9", 177.500, 175.000], ["M9", 177.500, 180.333], ["M9", 182.900, 169.667], ["M9", 182.900, 175.000], ["M9", 182.900, 180.333], ["M9", 172.100, 219.667], ["M9", 172.100, 225.000], ["M9", 172.100, 230.333], ["M9", 177.500, 219.667], ["M9", 177.500, 225.000], ["M9", 177.500, 230.333], ["M9", 182.900, 219.667], ["M9", 182.900, 225.000], ["M9", 182.900, 230.333], ["M9", 172.100, 269.667], ["M9", 172.100, 275.000], ["M9", 172.100, 280.333], ["M9", 177.500, 269.667], ["M9", 177.500, 275.000], ["M9", 177.500, 280.333], ["M9", 182.900, 269.667], ["M9", 182.900, 275.000], ["M9", 182.900, 280.333], ["M9", 220.700, 19.667], ["M9", 220.700, 25.000], ["M9", 220.700, 30.333], ["M9", 226.100, 19.667], ["M9", 226.100, 25.000], ["M9", 226.100, 30.333], ["M9", 231.500, 19.667], ["M9", 231.500, 25.000], ["M9", 231.500, 30.333], ["M9", 220.700, 69.667], ["M9", 220.700, 75.000], ["M9", 220.700, 80.333], ["M9", 226.100, 69.667], ["M9", 226.100, 75.000], ["M9", 226.100, 80.333], ["M9", 231.500, 69.667], ["M9", 231.500, 75.000], ["M9", 231.500, 80.333], ["M9", 220.700, 119.667], ["M9", 220.700, 125.000], ["M9", 220.700, 130.333], ["M9", 226.100, 119.667], ["M9", 226.100, 125.000], ["M9", 226.100, 130.333], ["M9", 231.500, 119.667], ["M9", 231.500, 125.000], ["M9", 231.500, 130.333], ["M9", 220.700, 169.667], ["M9", 220.700, 175.000], ["M9", 220.700, 180.333], ["M9", 226.100, 169.667], ["M9", 226.100, 175.000], ["M9", 226.100, 180.333], ["M9", 231.500, 169.667], ["M9", 231.500, 175.000], ["M9", 231.500, 180.333], ["M9", 220.700, 219.667], ["M9", 220.700, 225.000], ["M9", 220.700, 230.333], ["M9", 226.100, 219.667], ["M9", 226.100, 225.000], ["M9", 226.100, 230.333], ["M9", 231.500, 219.667], ["M9", 231.500, 225.000], ["M9", 231.500, 230.333], ["M9", 220.700, 269.667], ["M9", 220.700, 275.000], ["M9", 220.700, 280.333], ["M9", 226.100, 269.667], ["M9", 226.100, 275.000], ["M9", 226.100, 280.333], ["M9", 231.500, 269.667], ["M9", 231.500, 275.000], ["M9", 231.500, 280.333], ["M9", 269.300, 19.667], ["M9", 269.300, 25.000], ["M9", 269.300, 30.333], ["M9", 274.700, 19.667], ["M9", 274.700, 25.000], ["M9", 274.700, 30.333], ["M9", 280.100, 19.667], ["M9", 280.100, 25.000], ["M9", 280.100, 30.333], ["M9", 269.300, 69.667], ["M9", 269.300, 75.000], ["M9", 269.300, 80.333], ["M9", 274.700, 69.667], ["M9", 274.700, 75.000], ["M9", 274.700, 80.333], ["M9", 280.100, 69.667], ["M9", 280.100, 75.000], ["M9", 280.100, 80.333], ["M9", 269.300, 119.667], ["M9", 269.300, 125.000], ["M9", 269.300, 130.333], ["M9", 274.700, 119.667], ["M9", 274.700, 125.000], ["M9", 274.700, 130.333], ["M9", 280.100, 119.667], ["M9", 280.100, 125.000], ["M9", 280.100, 130.333], ["M9", 269.300, 169.667], ["M9", 269.300, 175.000], ["M9", 269.300, 180.333], ["M9", 274.700, 169.667], ["M9", 274.700, 175.000], ["M9", 274.700, 180.333], ["M9", 280.100, 169.667], ["M9", 280.100, 175.000], ["M9", 280.100, 180.333], ["M9", 269.300, 219.667], ["M9", 269.300, 225.000], ["M9", 269.300, 230.333], ["M9", 274.700, 219.667], ["M9", 274.700, 225.000], ["M9", 274.700, 230.333], ["M9", 280.100, 219.667], ["M9", 280.100, 225.000], ["M9", 280.100, 230.333], ["M9", 269.300, 269.667], ["M9", 269.300, 275.000], ["M9", 269.300, 280.333], ["M9", 274.700, 269.667], ["M9", 274.700, 275.000], ["M9", 274.700, 280.333], ["M9", 280.100, 269.667], ["M9", 280.100, 275.000], ["M9", 280.100, 280.333], ["M9", 317.900, 19.667], ["M9", 317.900, 25.000], ["M9", 317.900, 30.333], ["M9", 323.300, 19.667], ["M9", 323.300, 25.000], ["M9", 323.300, 30.333], ["M9", 328.700, 19.667], ["M9", 328.700, 25.000], ["M9", 328.700, 30.333], ["M9", 317.900, 69.667], ["M9", 317.900, 75.000], ["M9", 317.900, 80.333], ["M9", 323.300, 69.667], ["M9", 323.300, 75.000], ["M9", 323.300, 80.333], ["M9", 328.700, 69.667], ["M9", 328.700, 75.000], ["M9", 328.700, 80.333], ["M9", 317.900, 119.667], ["M9", 317.900, 125.000], ["M9", 317.900, 130.333], ["M9", 323.300, 119.667], ["M9", 323.300, 125.000], ["M9", 323.300, 130.333], ["M9", 328.700, 119.667], ["M9", 328.700, 125.000], ["M9", 328.700, 130.333], ["M9", 317.900, 169.667], ["M9", 317.900, 175.000], ["M9", 317.900, 180.333], ["M9", 323.300, 169.667], ["M9", 323.300, 175.000], ["M9", 323.300, 180.333], ["M9", 328.700, 169.667], ["M9", 328.700, 175.000], ["M9", 328.700, 180.333], ["M9", 317.900, 219.667], ["M9", 317.900, 225.000], ["M9", 317.900, 230.333], ["M9", 323.300, 219.667], ["M9", 323.300, 225.000], ["M9", 323.300, 230.333], ["M9", 328.700, 219.667], ["M9", 328.700, 225.000], ["M9", 328.700, 230.333], ["M9", 317.900, 269.667], ["M9", 317.900, 275.000], ["M9", 317.900, 280.333], ["M9", 323.300, 269.667], ["M9", 323.300, 275.000], ["M9", 323.300, 280.333], ["M9", 328.700, 269.667], ["M9", 328.700, 275.000], ["M9", 328.700, 280.333], ["M9", 371.900, 19.667], ["M9", 371.900, 25.000], ["M9", 371.900, 30.333], ["M9", 377.300, 19.667], ["M9", 377.300, 25.000], ["M9", 377.300, 30.333], ["M9", 382.700, 19.667], ["M9", 382.700, 25.000], ["M9", 382.700, 30.333], ["M9", 371.900, 69.667], ["M9", 371.900, 75.000], ["M9", 371.900, 80.333], ["M9", 377.300, 69.667], ["M9", 377.300, 75.000], ["M9", 377.300, 80.333], ["M9", 382.700, 69.667], ["M9", 382.700, 75.000], ["M9", 382.700, 80.333], ["M9", 371.900, 119.667], ["M9", 371.900, 125.000], ["M9", 371.900, 130.333], ["M9", 377.300, 119.667], ["M9", 377.300, 125.000], ["M9", 377.300, 130.333], ["M9", 382.700, 119.667], ["M9", 382.700, 125.000], ["M9", 382.700, 130.333], ["M9", 371.900, 169.667], ["M9", 371.900, 175.000], ["M9", 371.900, 180.333], ["M9", 377.300, 169.667], ["M9", 377.300, 175.000], ["M9", 377.300, 180.333], ["M9", 382.700, 169.667], ["M9", 382.700, 175.000], ["M9", 382.700, 180.333], ["M9", 371.900, 219.667], ["M9", 371.900, 225.000], ["M9", 371.900, 230.333], ["M9", 377.300, 219.667], ["M9", 377.300, 225.000], ["M9", 377.300, 230.333], ["M9", 382.700, 219.667], ["M9", 382.700, 225.000], ["M9", 382.700, 230.333], ["M9", 371.900, 269.667], ["M9", 371.900, 275.000], ["M9", 371.900, 280.333], ["M9", 377.300, 269.667], ["M9", 377.300, 275.000], ["M9", 377.300, 280.333], ["M9", 382.700, 269.667], ["M9", 382.700, 275.000], ["M9", 382.700, 280.333], ["M9", 420.500, 19.667], ["M9", 420.500, 25.000], ["M9", 420.500, 30.333], ["M9", 425.900, 19.667], ["M9", 425.900, 25.000], ["M9", 425.900, 30.333], ["M9", 431.300, 19.667], ["M9", 431.300, 25.000], ["M9", 431.300, 30.333], ["M9", 420.500, 69.667], ["M9", 420.500, 75.000], ["M9", 420.500, 80.333], ["M9", 425.900, 69.667], ["M9", 425.900, 75.000], ["M9", 425.900, 80.333], ["M9", 431.300, 69.667], ["M9", 431.300, 75.000], ["M9", 431.300, 80.333], ["M9", 420.500, 119.667], ["M9", 420.500, 125.000], ["M9", 420.500, 130.333], ["M9", 425.900, 119.667], ["M9", 425.900, 125.000], ["M9", 425.900, 130.333], ["M9", 431.300, 119.667], ["M9", 431.300, 125.000], ["M9", 431.300, 130.333], ["M9", 420.500, 169.667], ["M9", 420.500, 175.000], ["M9", 420.500, 180.333], ["M9", 425.900, 169.667], ["M9", 425.900, 175.000], ["M9", 425.900, 180.333], ["M9", 431.300, 169.667], ["M9", 431.300, 175.000], ["M9", 431.300, 180.333], ["M9", 420.500, 219.667], ["M9", 420.500, 225.000], ["M9", 420.500, 230.333], ["M9", 425.900, 219.667], ["M9", 425.900, 225.000], ["M9", 425.900, 230.333], ["M9", 431.300, 219.667], ["M9", 431.300, 225.000], ["M9", 431.300, 230.333], ["M9", 420.500, 269.667], ["M9", 420.500, 275.000], ["M9", 420.500, 280.333], ["M9", 425.900, 269.667], ["M9", 425.900, 275.000], ["M9", 425.900, 280.333], ["M9", 431.300, 269.667], ["M9", 431.300, 275.000], ["M9", 431.300, 280.333], ["M9", 469.100, 19.667], ["M9", 469.100, 25.000], ["M9", 469.100, 30.333], ["M9", 474.500, 19.667], ["M9", 474.500, 25.000], ["M9", 474.500, 30.333], ["M9", 479.900, 19.667], ["M9", 479.900, 25.000], ["M9", 479.900, 30.333], ["M9", 469.100, 69.667], ["M9", 469.100, 75.000], ["M9", 469.100, 80.333], ["M9", 474.500, 69.667], ["M9", 474.500, 75.000], ["M9", 474.500, 80.333], ["M9", 479.900, 69.667], ["M9", 479.900, 75.000], ["M9", 479.900, 80.333], ["M9", 469.100, 119.667], ["M9", 469.100, 125.000], ["M9", 469.100, 130.333], ["M9", 474.500, 119.667], ["M9", 474.500, 125.000], ["M9", 474.500, 130.333], ["M9", 479.900, 119.667], ["M9", 479.900, 125.000], ["M9", 479.900, 130.333], ["M9", 469.100, 169.667], ["M9", 469.100, 175.000], ["M9", 469.100, 180.333], ["M9", 474.500, 169.667], ["M9", 474.500, 175.000], ["M9", 474.500, 180.333], ["M9", 479.900, 169.667], ["M9", 479.900, 175.000], ["M9", 479.900, 180.333], ["M9", 469.100, 219.667], ["M9", 469.100, 225.000], ["M9", 469.100, 230.333], ["M9", 474.500, 219.667], ["M9", 474.500, 225.000], ["M9", 474.500, 230.333], ["M9", 479.900, 219.667], ["M9", 479.900, 225.000], ["M9", 479.900, 230.333], ["M9", 469.100, 269.667], ["M9", 469.100, 275.000], ["M9", 469.100, 280.333], ["M9", 474.500, 269.667], ["M9", 474.500, 275.000], ["M9", 474.500, 280.333], ["M9", 479.900, 269.667], ["M9", 479.900, 275.000], ["M9", 479.900, 280.333], ["M9", 517.700, 19.667], ["M9", 517.700, 25.000], ["M9", 517.700, 30.333], ["M9", 523.100, 19.667], ["M9", 523.100, 25.000], ["M9", 523.100, 30.333], ["M9", 528.500, 19.667], ["M9", 528.500, 25.000], ["M9", 528.500, 30.333], ["M9", 517.700, 69.667], ["M9", 517.700, 75.000], ["M9", 517.700, 80.333], ["M9", 523.100, 69.667], ["M9", 523.100, 75.000], ["M9", 523.100, 80.333], ["M9", 528.500, 69.667], ["M9", 528.500, 75.000], ["M9", 528.500, 80.333], ["M9", 517.700, 119.667], ["M9", 517.700, 125.000], ["M9", 517.700, 130.333], ["M9", 523.100, 119.667], ["M9", 523.100, 125.000], ["M9", 523.100, 130.333], ["M9", 528.500, 119.667], ["M9", 528.500, 125.000], ["M9", 528.500, 130.333], ["M9", 517.700, 169.667], ["M9", 517.700, 175.000], ["M9", 517.700, 180.333], ["M9", 523.100, 169.667], ["M9", 523.100, 175.000], ["M9", 523.100, 180.333], ["M9", 528.500, 169.667], ["M9", 528.500, 175.000], ["M9", 528.500, 180.333], ["M9", 517.700, 219.667], ["M9", 517.700, 225.000], ["M9", 517.700, 230.333], ["M9", 523.100, 219.667], ["M9", 523.100, 225.000], ["M9", 523.100, 230.333], ["M9", 528.500, 219.667], ["M9", 528.500, 225.000], ["M9", 528.500, 230.333], ["M9", 517.700, 269.667], ["M9", 517.700, 275.000], ["M9", 517.700, 280.333], ["M9", 523.100, 269.667], ["M9", 523.100, 275.000], ["M9", 523.100, 280.333], ["M9", 528.500, 269.667], ["M9", 528.500, 275.000], ["M9", 528.500, 280.333]]
sources.VSS = [["M9", 45.200, 44.667], ["M9", 45.200, 50.000], ["M9", 45.200, 55.333], ["M9", 50.600, 44.667], ["M9", 50.600, 50.000], ["M9", 50.600, 55.333], ["M9", 56.000, 44.667], ["M9", 56.000, 50.000], ["M9", 56.000, 55.333], ["M9", 45.200, 94.667], ["M9", 45.200, 100.000], ["M9", 45.200, 105.333], ["M9", 50.600, 94.667], ["M9", 50.600, 100.000], ["M9", 50.600, 105.333], ["M9", 56.000, 94.667], ["M9", 56.000, 100.000], ["M9", 56.000, 105.333], ["M9", 45.200, 144.667], ["M9", 45.200, 150.000], ["M9", 45.200, 155.333], ["M9", 50.600, 144.667], ["M9", 50.600, 150.000], ["M9", 50.600, 155.333], ["M9", 56.000, 144.667], ["M9", 56.000, 150.000], ["M9", 56.000, 155.333], ["M9", 45.200, 194.667], ["M9", 45.200, 200.000], ["M9", 45.200, 205.333], ["M9", 50.600, 194.667], ["M9", 50.600, 200.000], ["M9", 50.600, 205.333], ["M9", 56.000, 194.667], ["M9", 56.000, 200.000], ["M9", 56.000, 205.333], ["M9", 45.200, 244.667], ["M9", 45.200, 250.000], ["M9", 45.200, 255.333], ["M9", 50.600, 244.667], ["M9", 50.600, 250.000], ["M9", 50.600, 255.333], ["M9", 56.000, 244.667], ["M9", 56.000, 250.000], ["M9", 56.000, 255.333], ["M9", 93.800, 44.667], ["M9", 93.800, 50.000], ["M9", 93.800, 55.333], ["M9", 99.200, 44.667], ["M9", 99.200, 50.000], ["M9", 99.200, 55.333], ["M9", 104.600, 44.667], ["M9", 104.600, 50.000], ["M9", 104.600, 55.333], ["M9", 93.800, 94.667], ["M9", 93.800, 100.000], ["M9", 93.800, 105.333], ["M9", 99.200, 94.667], ["M9", 99.200, 100.000], ["M9", 99.200, 105.333], ["M9", 104.600, 94.667], ["M9", 104.600, 100.000], ["M9", 104.600, 105.333], ["M9", 93.800, 144.667], ["M9", 93.800, 150.000], ["M9", 93.800, 155.333], ["M9", 99.200, 144.667], ["M9", 99.200, 150.000], ["M9", 99.200, 155.333], ["M9", 104.600, 144.667], ["M9", 104.600, 150.000], ["M9", 104.600, 155.333], ["M9", 93.800, 194.667], ["M9", 93.800, 200.000], ["M9", 93.800, 205.333], ["M9", 99.200, 194.667], ["M9", 99.200, 200.000], ["M9", 99.200, 205.333], ["M9", 104.600, 194.667], ["M9", 104.600, 200.000], ["M9", 104.600, 205.333], ["M9", 93.800, 244.667], ["M9", 93.800, 250.000], ["M9", 93.800, 255.333], ["M9", 99.200, 244.667], ["M9", 99.200, 250.000], ["M9", 99.200, 255.333], ["M9", 104.600, 244.667], ["M9", 104.600, 250.000], ["M9", 104.600, 255.333], ["M9", 142.400, 44.667], ["M9", 142.400, 50.000], ["M9", 142.400, 55.333], ["M9", 147.800, 44.667], ["M9", 147.800, 50.000], ["M9", 147.800, 55.333], ["M9", 153.200, 44.667], ["M9", 153.200, 50.000], ["M9", 153.200, 55.333], ["M9", 142.400, 94.667], ["M9", 142.400, 100.000], ["M9", 142.400, 105.333], ["M9", 147.800, 94.667], ["M9", 147.800, 100.000], ["M9", 147.800, 105.333], ["M9", 153.200, 94.667], ["M9", 153.200, 100.000], ["M9", 153.200, 105.333], ["M9", 142.400, 144.667], ["M9", 142.400, 150.000], ["M9", 142.400, 155.333], ["M9", 147.800, 144.667], ["M9", 147.800, 150.000], ["M9", 147.800, 155.333], ["M9", 153.200, 144.667], ["M9", 153.200, 150.000], ["M9", 153.200, 155.333], ["M9", 142.400, 194.667], ["M9", 142.400, 200.000], ["M9", 142.400, 205.333], ["M9", 147.800, 194.667], ["M9", 147.800, 200.000], ["M9", 147.800, 205.333], ["M9", 153.200, 194.667], ["M9", 153.200, 200.000], ["M9", 153.200, 205.333], ["M9", 142.400, 244.667], ["M9", 142.400, 250.000], ["M9", 142.400, 255.333], ["M9", 147.800, 244.667], ["M9", 147.800, 250.000], ["M9", 147.800, 255.333], ["M9", 153.200, 244.667], ["M9", 153.200, 250.000], ["M9", 153.200, 255.333], ["M9", 196.400, 44.667], ["M9", 196.400, 50.000], ["M9", 196.400, 55.333], ["M9", 201.800, 44.667], ["M9", 201.800, 50.000], ["M9", 201.800, 55.333], ["M9", 207.200, 44.667], ["M9", 207.200, 50.000], ["M9", 207.200, 55.333], ["M9", 196.400, 94.667], ["M9", 196.400, 100.000], ["M9", 196.400, 105.333], ["M9", 201.800, 94.667], ["M9", 201.800, 100.000], ["M9", 201.800, 105.333], ["M9", 207.200, 94.667], ["M9", 207.200, 100.000], ["M9", 207.200, 105.333], ["M9", 196.400, 144.667], ["M9", 196.400, 150.000], ["M9", 196.400, 155.333], ["M9", 201.800, 144.667], ["M9", 201.800, 150.000], ["M9", 201.800, 155.333], ["M9", 207.200, 144.667], ["M9", 207.200, 150.000], ["M9", 207.200, 155.333], ["M9", 196.400, 194.667], ["M9", 196.400, 200.000], ["M9", 196.400, 205.333], ["M9", 201.800, 194.667], ["M9", 201.800, 200.000], ["M9", 201.800, 205.333], ["M9", 207.200, 194.667], ["M9", 207.200, 200.000], ["M9", 207.200, 205.333], ["M9", 196.400, 244.667], ["M9", 196.400, 250.000], ["M9", 196.400, 255.333], ["M9", 201.800, 244.667], ["M9", 201.800, 250.000], ["M9", 201.800, 255.333], ["M9", 207.200, 244.667], ["M9", 207.200, 250.000], ["M9", 207.200, 255.333], ["M9", 245.000, 44.667], ["M9", 245.000, 50.000], ["M9", 245.000, 55.333], ["M9", 250.400, 44.667], ["M9", 250.400, 50.000], ["M9", 250.400, 55.333], ["M9", 255.800, 44.667], ["M9", 255.800, 50.000], ["M9", 255.800, 55.333], ["M9", 245.000, 94.667], ["M9", 245.000, 100.000], ["M9", 245.000, 105.333], ["M9", 250.400, 94.667], ["M9", 250.400, 100.000], ["M9", 250.400, 105.333], ["M9", 255.800, 94.667], ["M9", 255.800, 100.000], ["M9", 255.800, 105.333], ["M9", 245.000, 144.667], ["M9", 245.000, 150.000], ["M9", 245.000, 155.333], ["M9", 250.400, 144.667], ["M9", 250.400, 150.000], ["M9", 250.400, 155.333], ["M9", 255.800, 144.667], ["M9", 255.800, 150.000], ["M9", 255.800, 155.333], ["M9", 245.000, 194.667], ["M9", 245.000, 200.000], ["M9", 245.000, 205.333], ["M9", 250.400, 194.667], ["M9", 250.400, 200.000], ["M9", 250.400, 205.333], ["M9", 255.800, 194.667], ["M9", 255.800, 200.000], ["M9", 255.800, 205.333], ["M9", 245.000, 244.667], ["M9", 245.000, 250.000], ["M9", 245.000, 255.333], ["M9", 250.400, 244.667], ["M9", 250.400, 250.000], ["M9", 250.400, 255.333], ["M9", 255.800, 244.667], ["M9", 255.800, 250.000], ["M9", 255.800, 255.333], ["M9", 293.600, 44.667], ["M9", 293.600, 50.000], ["M9", 293.600, 55.333], ["M9", 299.000, 44.667], ["M9", 299.000, 50.000], ["M9", 299.000, 55.333], ["M9", 304.400, 44.667], ["M9", 304.400, 50.000], ["M9", 304.400, 55.333], ["M9", 293.600, 94.667], ["M9", 293.600, 100.000], ["M9", 293.600, 105.333], ["M9", 299.000, 94.667], ["M9", 299.000, 100.000], ["M9", 299.000, 105.333], ["M9", 304.400, 94.667], ["M9", 304.400, 100.000], ["M9", 304.400, 105.333], ["M9", 293.600, 144.667], ["M9", 293.600, 150.000], ["M9", 293.600, 155.333], ["M9", 299.000, 144.667], ["M9", 299.000, 150.000], ["M9", 299.000, 155.333], ["M9", 304.400, 144.667], ["M9", 304.400, 150.000], ["M9", 304.400, 155.333], ["M9", 293.600, 194.667], ["M9", 293.600, 200.000], ["M9", 293.600, 205.333], ["M9", 299.000, 194.667], ["M9", 299.000, 200.000], ["M9", 299.000, 205.333], ["M9", 304.400, 194.667], ["M9", 304.400, 200.000], ["M9", 304.400, 205.333], ["M9", 293.600, 244.667], ["M9", 293.600, 250.000], ["M9", 293.600, 255.333], ["M9", 299.000, 244.667], ["M9", 299.000, 250.000], ["M9", 299.000, 255.333], ["M9", 304.400, 244.667], ["M9", 304.400, 250.000], ["M9", 304.400, 255.333], ["M9", 342.200, 44.667], ["M9", 342.200, 50.000], ["M9", 342.200, 55.333], ["M9", 347.600, 44.667], ["M9", 347.600, 50.000], ["M9", 347.600, 55.333], ["M9", 353.000, 44.667], ["M9", 353.000, 50.000], ["M9", 353.000, 55.333], ["M9", 342.200, 94.667], ["M9", 342.200, 100.000], ["M9", 342.200, 105.333], ["M9", 347.600, 94.667], ["M9", 347.600, 100.000], ["M9", 347.600, 105.333], ["M9", 353.000, 94.667], ["M9", 353.000, 100.000], ["M9", 353.000, 105.333], ["M9", 342.200, 144.667], ["M9", 342.200, 150.000], ["M9", 342.200, 155.333], ["M9", 347.600, 144.667], ["M9", 347.600, 150.000], ["M9", 347.600, 155.333], ["M9", 353.000, 144.667], ["M9", 353.000, 150.000], ["M9", 353.000, 155.333], ["M9", 342.200, 194.667], ["M9", 342.200, 200.000], ["M9", 342.200, 205.333], ["M9", 347.600, 194.667], ["M9", 347.600, 200.000], ["M9", 347.600, 205.333], ["M9", 353.000, 194.667], ["M9", 353.000, 200.000], ["M9", 353.000, 205.333], ["M9", 342.200, 244.667], ["M9", 342.200, 250.000], ["M9", 342.200, 255.333], ["M9", 347.600, 244.667], ["M9", 347.600, 250.000], ["M9", 347.600, 255.333], ["M9", 353.000, 244.667], ["M9", 353.000, 250.000], ["M9", 353.000, 255.333], ["M9", 396.200, 44.667], ["M9", 396.200, 50.000], ["M9", 396.200, 55.333], ["M9", 401.600, 44.667], ["M9", 401.600, 50.000], ["M9", 401.600, 55.333], ["M9", 407.000, 44.667], ["M9", 407.000, 50.000], ["M9", 407.000, 55.333], ["M9", 396.200, 94.667], ["M9", 396.200, 100.000], ["M9", 396.200, 105.333], ["M9", 401.600, 94.667], ["M9", 401.600, 100.000], ["M9", 401.600, 105.333], ["M9", 407.000, 94.667], ["M9", 407.000, 100.000], ["M9", 407.000, 105.333], ["M9", 396.200, 144.667], ["M9", 396.200, 150.000], ["M9", 396.200, 155.333], ["M9", 401.600, 144.667], ["M9", 401.600, 150.000], ["M9", 401.600, 155.333], ["M9", 407.000, 144.667], ["M9", 407.000, 150.000], ["M9", 407.000, 155.333], ["M9", 396.200, 194.667], ["M9", 396.200, 200.000], ["M9", 396.200, 205.333], ["M9", 401.600, 194.667], ["M9", 401.600, 200.000], ["M9", 401.600, 205.333], ["M9", 407.000, 194.667], ["M9", 407.000, 200.000], ["M9", 407.000, 205.333], ["M9", 396.200, 244.667], ["M9", 396.200, 250.000], ["M9", 396.200, 255.333], ["M9", 401.600, 244.667], ["M9", 401.600, 250.000], ["M9", 401.600, 255.333], ["M9", 407.000, 244.667], ["M9", 407.000, 250.000], ["M9", 407.000, 255.333], ["M9", 444.800, 44.667], ["M9", 444.800, 50.000], ["M9", 444.800, 55.333], ["M9", 450.200, 44.667], ["M9", 450.200, 50.000], ["M9", 450.200, 55.333], ["M9", 455.600, 44.667], ["M9", 455.600, 50.000], ["M9", 455.600, 55.333], ["M9", 444.800, 94.667], ["M9", 444.800, 100.000], ["M9", 444.800, 105.333], ["M9", 450.200, 94.667], ["M9", 450.200, 100.000], ["M9", 450.200, 105.333], ["M9", 455.600, 94.667], ["M9", 455.600, 100.000], ["M9", 455.600, 105.333], ["M9", 444.800, 144.667], ["M9", 444.800, 150.000], ["M9", 444.800, 155.333], ["M9", 450.200, 144.667], ["M9", 450.200, 150.000], ["M9", 450.200, 155.333], ["M9", 455.600, 144.667], ["M9", 455.600, 150.000], ["M9", 455.600, 155.333], ["M9", 444.800, 194.667], ["M9", 444.800, 200.000], ["M9", 444.800, 205.333], ["M9", 450.200, 194.667], ["M9", 450.200, 200.000], ["M9", 450.200, 205.333], ["M9", 455.600, 194.667], ["M9", 455.600, 200.000], ["M9", 455.600, 205.333], ["M9", 444.800, 244.667], ["M9", 444.800, 250.000], ["M9", 444.800, 255.333], ["M9", 450.200, 244.667], ["M9", 450.200, 250.000], ["M9", 450.200, 255.333], ["M9", 455.600, 244.667], ["M9", 455.600, 250.000], ["M9", 455.600, 255.333], ["M9", 493.400, 44.667], ["M9", 493.400, 50.000], ["M9", 493.400, 55.333], ["M9", 498.800, 44.667], ["M9", 498.800, 50.000], ["M9", 498.800, 55.333], ["M9", 504.200, 44.667], ["M9", 504.200, 50.000], ["M9", 504.200, 55.333], ["M9", 493.400, 94.667], ["M9", 493.400, 100.000], ["M9", 493.400, 105.333], ["M9", 498.800, 94.667], ["M9", 498.800, 100.000], ["M9", 498.800, 105.333], ["M9", 504.200, 94.667], ["M9", 504.200, 100.000], ["M9", 504.200, 105.333], ["M9", 493.400, 144.667], ["M9", 493.400, 150.000], ["M9", 493.400, 155.333], ["M9", 498.800, 144.667], ["M9", 498.800, 150.000], ["M9", 498.800, 155.333], ["M9", 504.200, 144.667], ["M9", 504.200, 150.000], ["M9", 504.200, 155.333], ["M9", 493.400, 194.667], ["M9", 493.400, 200.000], ["M9", 493.400, 205.333], ["M9", 498.800, 194.667], ["M9", 498.800, 200.000], ["M9", 498.800, 205.333], ["M9", 504.200, 194.667], ["M9", 504.200, 200.000], ["M9", 504.200, 205.333], ["M9", 493.400, 244.667], ["M9", 493.400, 250.000], ["M9", 493.400, 255.333], ["M9", 498.800, 244.667], ["M9", 498.800, 250.000], ["M9", 498.800, 255.333], ["M9", 504.200, 244.667], ["M9", 504.200, 250.000], ["M9", 504.200, 255.333], ["M9", 542.000, 44.667], ["M9", 542.000, 50.000], ["M9", 542.000, 55.333], ["M9", 547.400, 44.667], ["M9", 547.400, 50.000], ["M9", 547.400, 55.333], ["M9", 552.800, 44.667], ["M9", 552.800, 50.000], ["M9", 552.800, 55.333], ["M9", 542.000, 94.667], ["M9", 542.000, 100.000], ["M9", 542.000, 105.333], ["M9", 547.400, 94.667], ["M9", 547.400, 100.000], ["M9", 547.400, 105.333], ["M9", 552.800, 94.667], ["M9", 552.800, 100.000], ["M9", 552.800, 105.333], ["M9", 542.000, 144.667], ["M9", 542.000, 150.000], ["M9", 542.000, 155.333], ["M9", 547.400, 144.667], ["M9", 547.400, 150.000], ["M9", 547.400, 155.333], ["M9", 552.800, 144.667], ["M9", 552.800, 150.000], ["M9", 552.800, 155.333], ["M9", 542.000, 194.667], ["M9", 542.000, 200.000], ["M9", 542.000, 205.333], ["M9", 547.400, 194.667], ["M9", 547.400, 200.000], ["M9", 547.400, 205.333], ["M9", 552.800, 194.667], ["M9", 552.800, 200.000], ["M9", 552.800, 205.333], ["M9", 542.000, 244.667], ["M9", 542.000, 250.000], ["M9", 542.000, 255.333], ["M9", 547.400, 244.667], ["M9", 547.400, 250.000], ["M9", 547.400, 255.333], ["M9", 552.800, 244.667], ["M9", 552.800, 250.000], ["M9", 552.800, 255.333]]

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "the registers are 32-bit words, so address bits 1:0 are ignored, and no writable field lies above bit 16, so write data bits 31:17 and the strobe of byte 3 select nothing"

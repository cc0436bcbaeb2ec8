# the partition of the 900 MHz grade, a new implementation from the
# synthesis at 1.111 ns, judged against the grade's locked limits; since
# release 1.3 its SRAM clock pins are gated
include = "signoff/binner_partition_900.limits.toml"
name = "binner_partition_900"
design = "designs/binner_partition_900.json"
patience = 3

[files]
synth = "build/grade_900/synth/binner_partition/synth.v"
def = "build/grade_900/partition/final.def"
gds = "build/grade_900/partition/final.gds"

# The grade's partition replaces release 1.1's in the top, so it keeps its
# outline, ports, pins and pin order. Everything inside is laid out anew.
[frozen]
start = "build/partition/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/binner_partition_900.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/binner_partition_900.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chains are stitched by location after global placement"

# port budgets of the partition, derived from the top's in the constraints;
# since release 1.4 the spine and the reset arrive no earlier than 5 and
# 15 ps after the mean clock arrival (the grade's constraints)
[[timing.port]]
name = "bcast_*"
input_ns = [0.005, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "partition_id*"
input_ns = [0.005, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "credit_return"
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "idle"
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.015, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rast_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the ready takes 650 ps of the grade's period outside the partition, so
# that the top's timing of the ready through the partition's model keeps
# room for the top's hold cells (the grade's functional constraints)
[[timing.port]]
name = "rast_ready"
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.585]
output_ns = [0.0, 0.585]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.35]
output_ns = [0.0, 3.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# release 1.3: with the SRAMs clocked only in their enabled cycles
[[goal]]
figure = "power_mw"
max = 20

# release 1.4: the hold repair planned instead of padded (release 1.3:
# 3,265.6 um2)
[[goal]]
figure = "cell_area_um2"
max = 3180

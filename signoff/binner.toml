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

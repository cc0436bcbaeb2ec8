include = "signoff/binner_partition.limits.toml"
design = "designs/binner_partition.json"
patience = 3

[files]
synth = "build/synth/binner_partition/synth.v"
def = "build/partition/final.def"
gds = "build/partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/binner_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/binner_partition.shift.sdc"]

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

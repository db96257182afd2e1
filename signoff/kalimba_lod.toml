include = "signoff/kalimba_lod.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/kalimba_lod/synth/kalimba_lod.v"
def = "build/kalimba_lod/final.def"
gds = "build/kalimba_lod/orfs/results/asap7/kalimba_lod/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kalimba_lod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalimba_lod.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[routing]
top_layer = "M7"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after the floorplan"

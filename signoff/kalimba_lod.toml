include = "signoff/kalimba_lod.limits.toml"
design = "design.json"
patience = 3

# The build folder and the layout judged: eco (the ECO round's, the default) or final (the flow's own), as
# make's BUILD and LAYOUT
[vars]
build = "build/kalimba_lod"
layout = "eco"

[files]
synth = "$build/synth/kalimba_lod.v"
def = "$build/$layout.def"
gds = "$build/$layout.gds"

# Scan ports in functional mode, which the specification leaves without a budget: a fifth of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1418]
output_ns = [0.0, 0.1418]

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

# Clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_level", "u_regs.ack_level"]
reason = "request and acknowledge levels of the register port cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.address_in", "u_regs.write_in", "u_regs.data_in"]
reason = "address, write flag and data are held in cfg_clk registers from the request to its acknowledge, and clk uses them only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
reason = "read data is held in clk registers until the acknowledge, and cfg_clk takes it when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n reaches only the two-flop synchronizers of its clk domain and of the register port's cfg_clk side; the cfg_clk copy asserts at once and is sampled by reg_ack's register alone, which decides whether an access is acknowledged, and the internal request and read data follow that register"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "cfg_rst_n reaches only the two-flop synchronizer of the cfg_clk domain"

# Constant outputs
[[allow]]
what = "constant_output"
names = [
    "isect_data[51]", "isect_data[52]", "isect_data[53]", "isect_data[54]", "isect_data[55]",
    "isect_data[56]", "isect_data[57]", "isect_data[58]", "isect_data[59]", "isect_data[60]",
    "isect_data[61]", "isect_data[62]", "isect_data[63]", "isect_data[427]", "isect_data[428]",
    "isect_data[429]", "isect_data[430]", "isect_data[431]", "isect_data[432]", "isect_data[433]",
    "isect_data[434]", "isect_data[435]", "isect_data[436]", "isect_data[437]", "isect_data[438]",
    "isect_data[439]", "isect_data[440]", "isect_data[441]", "isect_data[442]", "isect_data[443]",
    "isect_data[444]", "isect_data[445]", "isect_data[446]", "isect_data[447]", "isect_data[448]",
    "isect_data[449]", "isect_data[450]", "isect_data[451]", "isect_data[452]", "isect_data[453]",
    "isect_data[454]", "isect_data[455]", "isect_data[456]", "isect_data[457]", "isect_data[458]",
    "isect_data[459]", "isect_data[460]", "isect_data[461]", "isect_data[462]", "isect_data[463]",
    "isect_data[464]", "isect_data[465]", "isect_data[466]", "isect_data[467]", "isect_data[468]",
    "isect_data[469]", "isect_data[470]", "isect_data[471]", "isect_data[472]", "isect_data[473]",
    "isect_data[474]", "isect_data[475]", "isect_data[476]", "isect_data[477]", "isect_data[478]",
    "isect_data[479]", "isect_data[480]", "isect_data[481]", "isect_data[482]", "isect_data[483]",
    "isect_data[484]", "isect_data[485]", "isect_data[486]", "isect_data[487]", "isect_data[488]",
    "isect_data[489]", "isect_data[490]", "isect_data[491]", "isect_data[492]", "isect_data[493]",
    "isect_data[494]", "isect_data[495]", "isect_data[496]", "isect_data[497]", "isect_data[498]",
    "isect_data[499]", "isect_data[500]", "isect_data[501]", "isect_data[502]", "isect_data[503]",
    "isect_data[504]", "isect_data[505]", "isect_data[506]", "isect_data[507]", "isect_data[508]",
    "isect_data[509]", "isect_data[510]", "isect_data[511]"
]
reason = "bits 63:51 and 511:427 of a row beat are zero by the beat format"

# Views of the current release, committed, against those that make views has just built from the same layout
[[rebuilt]]
committed = "views/kalimba_lod.lef"
built = "$build/views/kalimba_lod.lef"

[[rebuilt]]
committed = "views/kalimba_lod_*.lib"
built = "$build/views/kalimba_lod_*.lib"

[[rebuilt]]
committed = "views/kalimba_lod.*.sdc"
built = "$build/views/kalimba_lod.*.sdc"

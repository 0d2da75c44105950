include = "signoff/timpani_pmi.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/timpani_pmi.v"
def = "build/flow/6_final.def"
gds = "build/flow/results/asap7/timpani_pmi/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["sdc/tap.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_hburst", "ahb_hprot"]
reason = "every AHB access is taken as a single 32-bit word transfer, so size, burst and protection are not used"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan and stitched after global placement"

include = "signoff/esu_mem.limits.toml"
design = "designs/esu_mem.json"

[files]
synth = "build/esu_mem/synth.v"
def = "build/esu_mem/final.def"
gds = "build/esu_mem/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/esu_mem.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esu_mem.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

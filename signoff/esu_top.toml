include = "signoff/esu_top.limits.toml"
design = "designs/esu_top.json"

[files]
synth = "build/esu_top/synth.v"
def = "build/esu_top/final.def"
gds = "build/esu_top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/esu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esu_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

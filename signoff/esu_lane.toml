include = "signoff/esu_lane.limits.toml"
design = "designs/esu_lane.json"

[files]
synth = "build/esu_lane/synth.v"
def = "build/esu_lane/final.def"
gds = "build/esu_lane/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/esu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esu_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

include = "signoff/esu_lane_1200.limits.toml"
design = "designs/esu_lane_1200.json"

[files]
synth = "build/esu_lane_1200/synth.v"
def = "build/esu_lane_1200/final.def"
gds = "build/esu_lane_1200/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/esu_lane_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esu_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

# partition port budgets, derived in the specification (Partition port budgets)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.020, 0.538]
output_ns = [0.0, 0.538]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan inputs come from the top's pins and get no hold budget.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.538]

[[timing.port]]
name = ["gather_req_*"]
modes = ["func"]
output_ns = [-0.020, 0.538]

# The result port and the credit drive the top's wires (specification, Partition port budgets).
[[timing.port]]
name = ["out_*", "dsp_credit"]
modes = ["func"]
output_ns = [-0.020, 0.538]
load_ff = 30

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.020, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["gather_req_*"]
modes = ["shift"]
output_ns = [-0.020, 4.0]

[[timing.port]]
name = ["out_*", "dsp_credit"]
modes = ["shift"]
output_ns = [-0.020, 4.0]
load_ff = 30

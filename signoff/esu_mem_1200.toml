include = "signoff/esu_mem_1200.limits.toml"
design = "designs/esu_mem_1200.json"

[files]
synth = "build/esu_mem_1200/synth.v"
def = "build/esu_mem_1200/final.def"
gds = "build/esu_mem_1200/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/esu_mem_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esu_mem.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

# partition port budgets, derived in the specification (Partition port budgets)
# The write port from the load stage has 500 ps, every other port 590 ps.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.020, 0.448]
output_ns = [0.0, 0.538]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["gather_req_*", "rst_n"]
modes = ["func"]
input_ns = [0.020, 0.538]

# Scan ports come from the top's pins and get no hold budget.
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.538]

[[timing.port]]
name = ["gather_rsp_*"]
modes = ["func"]
output_ns = [-0.020, 0.538]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.020, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["gather_rsp_*"]
modes = ["shift"]
output_ns = [-0.020, 4.0]

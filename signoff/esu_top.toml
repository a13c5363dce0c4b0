include = "signoff/esu_top.limits.toml"
design = "designs/esu_top.json"
# The layout is read flat with the four lanes and the memory partition, so every tool gets twice its time.
patience = 2

# The partitions' views are read from each level's build. A run of the function checks needs none of
# them, so a clean copy passes there before any layout exists.
[vars]
views = "build"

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

# hardened partitions
[[macro]]
name = "esu_lane"
lef = "$views/esu_lane/esu_lane.lef"
gds = "$views/esu_lane/final.gds"
lib = { slow = "$views/esu_lane/esu_lane_slow.lib", typical = "$views/esu_lane/esu_lane_typical.lib", fast = "$views/esu_lane/esu_lane_fast.lib" }

[[macro]]
name = "esu_mem"
lef = "$views/esu_mem/esu_mem.lef"
gds = "$views/esu_mem/final.gds"
lib = { slow = "$views/esu_mem/esu_mem_slow.lib", typical = "$views/esu_mem/esu_mem_typical.lib", fast = "$views/esu_mem/esu_mem_fast.lib" }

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

# the source window across rst_n alone (design review G6)
[[extra_bench]]
top = "esu_window_reset_tb"
files = ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v", "tb/models/fakeregfile_128x64.v", "model/esu_ref_pkg.sv", "tb/esu_window_reset_tb.sv"]
plusargs = ["+test=retain +seed=1", "+test=retain_busy +seed=2", "+test=stream +seed=1", "+test=stream +seed=2", "+test=stream_drop +seed=3"]

# the register port across each reset and both together
[[extra_bench]]
top = "esu_reg_reset_tb"
files = ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v", "tb/models/fakeregfile_128x64.v", "tb/esu_reg_reset_tb.sv"]
plusargs = ["+test=read_sweep +seed=1", "+test=port_release +seed=1", "+test=both_resets +seed=1", "+test=both_resets +seed=2", "+test=random_start +seed=3 +verilator+rand+reset+2 +verilator+seed+3", "+test=random_start +seed=4 +verilator+rand+reset+2 +verilator+seed+4"]

# clock-domain crossings, as the specification's table lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request_level"]
to = ["u_regs.u_request_sync.stage1"]
reason = "request level from reg_clk into a two-flop synchronizer on clk, bounded to one clk period"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.held_write", "u_reg_front.held_address", "u_reg_front.held_write_data"]
reason = "write flag, address and data are loaded with the request and held until the acknowledge returns; the core reads them only after the request level leaves its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack"]
to = ["u_reg_front.u_ack_sync.stage1"]
reason = "acknowledge level from clk into a two-flop synchronizer on reg_clk, bounded to one clk period"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data"]
reason = "read data is loaded only at the edge that raises the acknowledge, outside both resets, and held until the next access; the front end takes it only after the acknowledge leaves its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous pin, synchronized on clk for the core and on reg_clk for the front end's view of it"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset.u_front_sync.stage1"]
reason = "asynchronous pin, synchronized on reg_clk for the register front end"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset.u_front_seen_sync.stage1"]
reason = "asynchronous pin, synchronized on clk so that the core performs no access while the front end is in reset; bounded to its input delay and one clk period"

# inputs that the design never reads, as the interface specification has it (Edge stream, Registers)
[[allow]]
what = "unread_input"
names = ["edge_data[80]", "edge_data[81]", "edge_data[82]", "edge_data[83]", "edge_data[84]", "edge_data[85]"]
reason = "bits [85:80] of a header beat are ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the registers hold 16 bits, and write data bits 31:16 are ignored"

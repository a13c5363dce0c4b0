# Cambrai-ESU assembled top, speed grade 1200 (clk at 1.2 GHz for LPDDR5X-9600 at 1:8): limits from the requirements.
# Port budgets stay in ns, since the neighbours' own delays do not shrink with the clock.
# Periods and port budgets name their modes, since the first entry that matches binds.
kind = "block"
kit = "asap7"
cells = 20000                    # twice the top's own estimate of 10,000

[limits]
ir_drop_pct = 1.5                # the top's share of 3%; each partition holds the other 1.5%

[routing]
top_layer = "M7"                 # M8 and M9 carry power only

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge stream: the neighbour abuts
[[timing.port]]
name = ["edge_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# west load port: the staging buffer is two tiles away
[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# east results
[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# register port on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# clock, reset and scan ports in func
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every port in scan shift, at the tester's 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained rate on the uniformly random-source workload (LANE_MACS = 16)
[[goal]]
figure = "bench_edges_per_cycle"
min = 1.5

# destination latency 2d + 44, uncontended, least margin over the runs
[[goal]]
figure = "bench_min_dest_latency_slack"
min = 0

# outline at RTL freeze: 360 by 240 um, 1.5:1 wide east-west, from the starting utilizations
[[goal]]
figure = "die_area_um2"
min = 86399.5
max = 86400.5

[[goal]]
figure = "die_width_um"
min = 359.999
max = 360.001

[[goal]]
figure = "die_height_um"
min = 239.999
max = 240.001

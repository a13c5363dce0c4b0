# Cambrai-ESU memory partition, speed grade 1200 (clk at 1.2 GHz for LPDDR5X-9600 at 1:8): limits from the requirements.
# Periods name their modes, since the first entry that matches binds. Port budgets are the project's own.
kind = "block"
kit = "asap7"
cells = 38000                    # twice the memory partition estimate of 19,000

[limits]
ir_drop_pct = 1.5                # the partition's share of 3%; the top holds the other 1.5%

[routing]
top_layer = "M6"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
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

# SRAM power at full activity, for the IR analysis, scaled by the clock (1.2 / 1.0667)
[power.macro_mw]
fakeram_256x128 = 4.5
fakeram_256x64 = 2.82

# gather latency, lane issue register to lane response register, uncontended
[[goal]]
figure = "bench_gather_latency_max"
max = 9

# identical for all eight banks
[[goal]]
figure = "gather_latency_spread"
value = "bench_gather_latency_max - bench_gather_latency_min"
max = 0

# Cambrai-ESU lane partition, speed grade 1200 (clk at 1.2 GHz for LPDDR5X-9600 at 1:8): limits from the requirements.
# Periods name their modes, since the first entry that matches binds. Port budgets are the project's own.
kind = "block"
kit = "asap7"
cells = 48000                    # twice the lane estimate of 24,000

[limits]
ir_drop_pct = 1.5                # the partition's share of 3%; the top holds the other 1.5%

[routing]
top_layer = "M5"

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
fakeregfile_128x64 = 1.69

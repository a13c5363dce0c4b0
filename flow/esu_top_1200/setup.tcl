# speed grade 1200, after the base grade's settings

# threshold flavours
# Cells on paths with less slack than this at 0.8333 ns take LVT ahead of the first repair, which then
# takes SLVT where LVT does not close.
set low_vt_slack 150
# Each flavour's implant needs fill cells of its own.
set fill_flavours {R L SL}

# floorplan
# The result registers stand beside their pins in the east column, since the route from the channels
# to the pins does not fit the result budget at 0.8333 ns.
set result_registers_east 1

# ECO
# The load port's paths from the west pins have 333 ps inside the top, and their registers see the clock
# about 70 ps before the mean arrival at SS and 34 ps after it at FF. Hold repair padded them up to
# 47 ps past the hold margin at FF, which left no setup at SS, so padding is trimmed on paths under
# this much setup.
set hold_trim_setup 40

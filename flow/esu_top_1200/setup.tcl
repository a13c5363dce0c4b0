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

# global route
# The wire-bound paths to lane 3 and from lane 0 to the result registers came out of detailed routing
# and extraction up to 25 ps worse than the global route's estimate, so repair there keeps 20 ps. At
# the base grade's top the same margin took the repair from -257 to -248 ps with 1,065 buffers, which
# overflowed the incremental route by 3,375 edges. The grade met its slew limits at sign-off without
# the base grade's slew margin there.
set route_setup_margin 20
set route_slew_margin 0

# placement
# The grade's placement adds no spare cluster for reach, and its first repair already met the clock
# after legalization, so it takes no second repair.
set place_repair_again 0

# ECO
# The grade's ECO finds room for a buffer on every net over the slew limit.
set eco_slew_scan_inputs_only 0

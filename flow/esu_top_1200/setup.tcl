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

# pins
# Every signal and clock pin stands where the base grade's released top has it, from the pin table, and
# the grid's straps must equal the table's, so that both grades present one interface.
set pin_table constraints/esu_top.pins.csv
# Each of the top's own chains is stitched in the stripe nearest its fixed scan pins.
set scan_stitch_by_pins 1

# clock tree
# A clock buffer on a crowded rail looks this many rows up and down for one with room. Within eight
# rows, six BUFx12f stayed on one rail in the channel between lanes 0 and 1, where VSS dropped 1.59%.
set clock_rail_steps [concat {*}[lmap step {2 4 6 8 10 12 14 16 18 20 24 28 32 36 40 48 56 64 72 80} { list $step -$step }]]
set clock_rail_rounds 12

# global route
# The wire-bound paths to lane 3 and from lane 0 to the result registers came out of detailed routing
# and extraction up to 25 ps worse than the global route's estimate, so repair there keeps 20 ps.
set route_setup_margin 20

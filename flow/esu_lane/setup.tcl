set top esu_lane
set top_layer M5

# floorplan
set die_width 75.0
set utilization 0.55
set core_margin 1.08
set macro_halo 2.16

# scan, chains by clock, bits of scan_in and scan_out
set scan_chains {clk {0 1 2 3 4 5}}

# placement
set place_density 0.65

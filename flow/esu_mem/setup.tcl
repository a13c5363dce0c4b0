set top esu_mem
set top_layer M6

# floorplan
set die_width 336.0
set utilization 0.46
set core_margin 1.08
set macro_halo 2.16
set column_inset 6.0

# lanes above, for the pins
set lane_width 75.0
set lane_pitch 87.0

# scan, chains by clock, bits of scan_in and scan_out
set scan_chains {clk {0 1 2 3 4}}

# placement
set place_density 0.6

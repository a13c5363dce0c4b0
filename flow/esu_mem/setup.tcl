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
# The crossing words run up to 250 um east-west, from channel to channel 83.46 um apart. Repeaters at
# most 90 um apart fall into the channels: a word to the next channel needs none, and a longer one gets
# its repeaters in the channels between. At 80 um each word took one in the 7.7 um gaps between pairs,
# which crowded the write registers there.
set place_density 0.6
set max_wire_length 90

# global route
# The usual 25% reduction stands for tracks lost to pin access and to vias from the layers below. Over the
# SRAM columns M6 has neither, as the SRAMs obstruct M1 to M4 and every wire there only crosses, so M6
# keeps 10% for the router's own detours. It is set for the whole partition, because a region adjustment
# leaves one track on the gcell edges along the region's east side, which walls the columns off. The
# channels fit within 25% on their own.
set layer_adjustments {M6 0.10}

# clock tree
set max_skew 25
set clock_slew 55
set clock_leaf_size 16
set clock_leaf_diameter 15
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
# Each bank's SRAM clock buffer drives the clock gates of its two SRAMs, up to 80 um apart, and each
# gate drives its SRAM's 25 fF pin, which sign-off holds to the data limit of 150 ps. The library gives
# an ICGx5 93 ps at SS into 30 fF with a 20 ps input slew.
set sram_clock_buffer BUFx12f_ASAP7_75t_R
set sram_clock_gate ICGx5_ASAP7_75t_R
set sram_clock_lead 40
# The buffer taps the branch to the bank's request registers no more than this far from its gates, and
# leaves the bank data registers this much hold behind the SRAM's read.
set sram_clock_reach 120
set sram_read_hold 60
set balance_buffer BUFx2_ASAP7_75t_R
set balance_window 40
set balance_rounds 4
set hold_margin 10

# route
# Hold is repaired after the tree and on the route's extracted wires, not on the global route's
# estimate. That estimate put 535 ends short of hold, which took 2,559 buffers, and the extracted route
# then showed 116 ps to spare at those into the bank data registers.
set route_hold_repair 0

# ECO on the extracted route
set eco_setup_margin 5
set late_leaf_limit 35
set port_buffer BUFx3_ASAP7_75t_L

set top esu_lane
set top_layer M5

# floorplan
set die_width 75.0
set die_height 95.04
set utilization 0.55
set core_margin 1.08
set macro_halo 2.16

# scan, chains by clock, bits of scan_in and scan_out
set scan_chains {clk {0 1 2 3 4 5}}

# placement
set place_density 0.65

# clock tree
set max_skew 25
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
# The replay SRAM's gates each drive one 25 fF pin within the 150 ps data limit.
set sram_clock_gate ICGx5_ASAP7_75t_R
set replay_clock_lead 20
set hold_margin 10

# route
# Hold is repaired after the tree and on the route's extracted wires, not on the global route's
# estimate, which put 354 buffers on paths that extraction found with hold to spare.
set route_hold_repair 0

# ECO
set eco_setup_margin 10

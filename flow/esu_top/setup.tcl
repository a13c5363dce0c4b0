set top esu_top
set top_layer M7

# floorplan
set aspect_ratio 1.5
set column_width 12.0
set channel_width 12.0
set north_channel 5.4
set channel_head 6.0
set core_margin 1.08
set macro_halo 1.08

# pins
# Every signal and clock pin stands where the released top has it, from the pin table, and the grid's
# straps must equal the table's.
set pin_table constraints/esu_top.pins.csv

# scan, chains by clock, bits of scan_in and scan_out
set scan_chains {clk {29 30 31 32 33} reg_clk {34}}
# Each of the top's own chains is stitched in the stripe nearest its fixed scan pins.
set scan_stitch_by_pins 1

# placement
# The long wires cross the lanes on M6 and M7, at about a third of the resistance of the platform's
# average wire, and the short ones in the channels are dominated by their drivers.
set signal_wire_layer M6
set place_density 0.5
set repeater_cell BUFx6f_ASAP7_75t_L
set bus_repeater_cell BUFx12f_ASAP7_75t_L
set bus_repeater_reach 2
# The legalizer moves the first repair's cells far in the full channels, so the placement is repaired
# again after legalization.
set place_repair_again 1

# clock tree
# The partitions' trees are built from the same buffer cells, so that the insertion delays scale alike
# between corners.
set max_skew 25
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers_per_rail 2
# A clock buffer on a crowded rail looks this many rows up and down for one with room, in rounds. Within
# eight rows and one round, six BUFx12f stayed on one rail in the channel between lanes 0 and 1, where VSS
# dropped 1.59% at the speed grade's top and 1.67% at the base grade's.
set clock_rail_steps [concat {*}[lmap step {2 4 6 8 10 12 14 16 18 20 24 28 32 36 40 48 56 64 72 80} { list $step -$step }]]
set clock_rail_rounds 12
set hold_margin 10

# Hold repair on the routed top keeps this much setup. Without it, delay cells at the egress result
# registers' inputs, which serve the short paths from the nearer lanes, took 63 ps from the long ones
# from lane 0.
set eco_setup_margin 20
# The ECO's last slew repair takes only nets that reach a scan input, since its buffers for other nets
# stood up to 65 um away in the full channels.
set eco_slew_scan_inputs_only 1

# Hold is repaired only on the extracted route. The estimates after the tree and at the global route
# put 2,084 hold buffers on the port paths, eight on some load bits, where extraction then found up
# to 93 ps of hold to spare.
set cts_hold_repair 0
set route_hold_repair 0

# global route
# Repair at the route keeps 15% of each slew limit in hand. Extraction found nets of the reorder
# buffer over the limit that the route's parasitics held within it, and the ECO's buffers for them
# stood up to 75 um away, because the channel between lanes 1 and 2 is full from its south end to the
# north channel.
set route_slew_margin 15
# The usual 25% reduction stands for tracks lost to pin access and to vias from below. Over the lanes,
# which obstruct M1 to M5, the top's M6 and M7 wires only cross and lose neither, so both keep 10%.
set layer_adjustments {M6 0.10 M7 0.10}

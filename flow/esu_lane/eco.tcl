set block [ord::get_db_block]
set reports $build/reports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup and hold on extracted wires, hold in both modes
# Placement estimates put 5 to 10 ps more wire on the short paths from the input buffers than
# extraction finds, so port paths come out of routing short of hold. Repair keeps a setup margin, and
# takes out no buffer, since every port must keep its own. Ends that meet the hold margin get no
# padding for coupling, which sign-off does not count: in shift, where setup is ample, that padding
# put 260 buffers on functional paths and took 16 ps of their setup.
remove_fillers
set before [llength [$block getInsts]]
set placed [lmap inst [$block getInsts] { if {[$inst getPlacementStatus] ne "PLACED"} continue; set inst }]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -setup_margin $eco_setup_margin

# Constraints read into a mode of their own replace those of the session, so the functional ones are
# read again after the shift repair.
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
if {$eco_slew_repair} {
    source flow/lib/scan_enable.tcl
    repair_scan_enable_tree 20
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added"

# Only the new cells are legalized, so that the routed ones keep their wires.
foreach inst $placed { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $placed { $inst setPlacementStatus PLACED }
filler_placement $fill_cells
global_connect
global_route -end_incremental

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
puts "eco: [drc_count $reports/eco_drc.rpt] violations"
check_placement -verbose
check_antennas -report_file $reports/eco_antennas.rpt

# route check
reroute_marked_nets $reports/eco_check.rpt

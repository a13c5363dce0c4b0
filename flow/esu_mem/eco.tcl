# repair on the route's extracted parasitics
# The estimates of the global route leave input paths into the lane ports 5 to 15 ps short and the
# paths into the SRAMs with little hold to spare, so one round of repair runs on extracted wires.
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
remove_fillers

# scan enable tree
# scan_en is held by case analysis in both modes, and repair passes over the nets of such a port, which
# leaves buffers of its tree with 64 loads and 360 ps of slew at SS against the 320 ps limit. The case
# is lifted for one repair of slew and load, and read again with the constraints.
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
filler_placement $fill_cells
global_connect
global_route -end_incremental

set reports $build/reports
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_placement -verbose
check_antennas -report_file $reports/eco_antennas.rpt

set ::clock_tree_built 1
source flow/lib/setup.tcl

load_stage cts
set_propagated_clock [all_clocks]

# global route, then repair on its parasitics
set reports $build/reports
set_routing_capacity
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
global_route -start_incremental
# A level may keep part of each slew limit in hand here, for nets that its extraction finds slower than
# the global route does, since after the route its ECO can only buffer where the rows have room.
if {[info exists route_slew_margin] && $route_slew_margin > 0} {
    repair_design -max_wire_length $max_wire_length -slew_margin $route_slew_margin
} else {
    repair_design -max_wire_length $max_wire_length
}
# A level may keep setup in hand at the global route for what detailed routing and extraction take.
if {[info exists route_setup_margin]} {
    repair_timing -setup -setup_margin $route_setup_margin
} else {
    repair_timing -setup
}
if {$route_hold_repair} { repair_timing -hold -hold_margin $hold_margin }
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_incremental.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Fill goes in before the detailed route, since decap cells placed after it can break spacing to wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

save_stage route

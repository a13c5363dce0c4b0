source flow/lib/setup.tcl

load_stage stitch

# repair and legalize
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
if {[info exists low_vt_slack]} {
    source flow/lib/vt.tcl
    assign_low_vt $low_vt_slack
}
repair_timing -setup
if {[info exists low_vt_slack]} { report_vt_mix }
detailed_placement
improve_placement
source flow/lib/spares.tcl

# A second repair on the legalized placement, where the legalizer moved the first repair's cells far.
# At the top, where the spare clusters also make room in full channels, a mux chain of the egress came
# out zig-zagging 80 um between two channels and 174 ps short.
if {[info exists place_repair_again] && $place_repair_again} {
    estimate_parasitics -placement
    repair_design -max_wire_length $max_wire_length
    repair_timing -setup
    detailed_placement
}
check_placement -verbose

# placed timing, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
check_timing_setup
set reports $build/reports
file mkdir $reports
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_cell_usage

check_macros
check_supplies
save_stage place
write_verilog $build/place.v

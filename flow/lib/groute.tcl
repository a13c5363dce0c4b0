source flow/lib/setup.tcl

load_stage place

set reports $build/reports
file mkdir $reports
set_routing_capacity
tee -variable log [list global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $reports/groute_congestion.rpt -verbose]
write_guides $build/groute.guide

# setup and hold on global-route parasitics
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 > $reports/groute_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/groute_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# zero overflow is the floorplan's first gate
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    fail "no congestion total in the global route log"
}
puts "global route overflow: $overflow"
if {$overflow > 0} {
    write_def $build/groute_overflow.def
    fail "global route overflows by $overflow tracks"
}

save_stage groute

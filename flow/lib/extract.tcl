set ::clock_tree_built 1
source flow/lib/setup.tcl

set stage $::env(EXTRACT_STAGE)
load_stage $stage
set_propagated_clock [all_clocks]

# Extraction drops the router's patches from the database in memory, so it runs in a session of its
# own that saves nothing but the parasitics. The constraints are read again on them, so that the port
# budgets count from the mean arrival of the routed tree.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
foreach corner {slow fast} { read_spef -corner $corner $build/$stage.spef }
read_sdc $::env(SDC_FILE)

set reports $build/reports
file mkdir $reports
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 > $reports/${stage}_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold.rpt
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

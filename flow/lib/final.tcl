set ::clock_tree_built 1
source flow/lib/setup.tcl

load_stage eco

check_placement -verbose
check_supplies
check_macros
report_design_area
report_cell_usage

save_stage final
write_verilog $build/final.v

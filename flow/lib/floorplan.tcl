source flow/lib/setup.tcl

read_physical
read_verilog $build/synth.v
link_design $top

source flow/$scripts/floorplan.tcl
read_constraints

check_macros
check_supplies -floorplanning
save_stage floorplan

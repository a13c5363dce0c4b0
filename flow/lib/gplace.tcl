source flow/lib/setup.tcl

load_stage scan

global_placement -timing_driven -routability_driven -density $place_density

save_stage gplace

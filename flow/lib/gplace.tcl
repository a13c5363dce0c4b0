source flow/lib/setup.tcl

load_stage scan

global_placement -timing_driven -routability_driven -density $place_density

# cells held at the floorplan are legalized with the rest
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

save_stage gplace

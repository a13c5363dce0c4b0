source flow/lib/setup.tcl

load_stage scan

# repeaters that a level plans before its placement
if {[file exists flow/$scripts/repeaters.tcl]} { source flow/$scripts/repeaters.tcl }

global_placement -timing_driven -routability_driven -density $place_density

# cells held at the floorplan are legalized with the rest
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# The placement regions only steer global placement. Repair, tree and hold buffers join no group, and
# the legalizer keeps cells of no group out of a region, which crowded them into the gaps between regions.
foreach region [[ord::get_db_block] getRegions] { odb::dbRegion_destroy $region }

save_stage gplace

set ::clock_tree_built 1
source flow/lib/setup.tcl

load_stage route
set_propagated_clock [all_clocks]

# A level's own changes to the routed database, timed on the route's extracted parasitics.
if {[file exists flow/$scripts/eco.tcl]} {
    foreach corner {slow fast} { read_spef -corner $corner $build/route.spef }
    read_sdc $::env(SDC_FILE)
    source flow/$scripts/eco.tcl
}

save_stage eco

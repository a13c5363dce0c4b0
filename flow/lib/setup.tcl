set level $::env(LEVEL)
# A speed grade builds a level again from that level's scripts, with its own settings read after them.
set scripts [expr {[info exists ::env(BASE_LEVEL)] && $::env(BASE_LEVEL) ne "" ? $::env(BASE_LEVEL) : $level}]
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count 4

# corners
# The SRAMs have one view, which serves both corners.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty -corner fast $lib }

# defaults that a level may change
set max_wire_length 0
set signal_wire_layer ""
set layer_adjustments {}
set max_skew 30
set hold_margin 0
set cts_hold_repair 1
set route_hold_repair 1
# Repair of the scan enable tree on the routed wires, which case analysis keeps from every other
# repair. In the lane of the speed grade 1200 it had 21 inverters on a BUFx2 (328 ps at SS).
set eco_slew_repair 0
set fill_flavours {R L}
source flow/$scripts/setup.tcl
if {$scripts ne $level} { source flow/$level/setup.tcl }
set fill_cells [concat {*}[lmap flavour $fill_flavours {
    lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { string cat $cell _ASAP7_75t_ $flavour }
}]]
source flow/lib/checks.tcl

# spare cells, which no repair, tree or chain takes
proc is_spare {inst} {
    string match spare_* [$inst getName]
}

proc read_physical {} {
    foreach lef $::env(LEF_FILES) { read_lef $lef }
}

proc read_constraints {} {
    global platform top_layer signal_wire_layer
    check_sdc_names $::env(SDC_FILE)
    source $platform/setRC.tcl
    if {$signal_wire_layer ne ""} { set_wire_rc -signal -layer $signal_wire_layer }
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

# A level's settings that only the layout tool has come from the hook that the tools' make include names.
proc load_stage {stage} {
    global build
    read_db $build/$stage.odb
    if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} { source $::env(PNR_HOOK) }
    read_constraints
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

# global routing capacity, with the level's own changes
proc set_routing_capacity {} {
    global top_layer layer_adjustments
    set_global_routing_layer_adjustment M2-$top_layer 0.25
    foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
}

# Hold repair with the kit's delay cells, which the ban on the smallest cells also bars. One delay cell
# stands for two or three buffers. The top uses it on its port paths, whose 0 ps hold budget is the
# specification's, where repair had strung up to eight buffers on a load data bit.
proc repair_hold {args} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold {*}$args
    set_dont_use $delay_cells
}

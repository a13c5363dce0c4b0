foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Spare clusters are drawn as boxes around their cells. The boxes are a region of this session alone,
# since the picture is taken without a window, where nothing can be selected, and the flow keeps no
# region after global placement.
set block [ord::get_db_block]
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {[dict exists $clusters $cluster]} {
        lassign [dict get $clusters $cluster] x0 y0 x1 y1
        dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set spares [odb::dbRegion_create $block spare_clusters]
foreach {cluster bounds} $clusters {
    lassign $bounds x0 y0 x1 y1
    odb::dbBox_create $spares [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# A large die needs more pixels, or its rows of cells are not drawn at all.
set width [expr {[info exists ::env(IMAGE_WIDTH)] && $::env(IMAGE_WIDTH) ne "" ? $::env(IMAGE_WIDTH) : 1400}]
save_image -width $width \
    -display_option {Misc/Regions true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# A large die needs more pixels, or its rows of cells are not drawn at all.
set width [expr {[info exists ::env(IMAGE_WIDTH)] && $::env(IMAGE_WIDTH) ne "" ? $::env(IMAGE_WIDTH) : 1400}]
save_image -width $width \
    -display_option {Misc/Regions false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)

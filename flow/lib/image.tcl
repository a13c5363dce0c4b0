foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(IMAGE_DEF)

save_image -width 1400 \
    -display_option {Misc/Regions false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)

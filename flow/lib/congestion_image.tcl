foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(IMAGE_DEF)
set layer_adjustments {}
source flow/$::env(LEVEL)/setup.tcl

# The picture is drawn from a global route of the placed DEF in this session, with the router's settings.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -allow_congestion -congestion_iterations 1

# the heat map fills only at the first drawing, so it is drawn twice
save_image -width 700 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(IMAGE_FILE)
save_image -width 700 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(IMAGE_FILE)

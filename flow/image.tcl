source flow/views.tcl
read_def $::env(FLOW_DIR)/3_place.def

save_image -resolution 2.0 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(FLOW_DIR)/3_place.png

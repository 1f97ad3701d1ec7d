source flow/views.tcl
read_def $::env(FLOW_DIR)/6_final.def

save_image -resolution 2.0 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_DIR)/final.png

# The small picture at the head of the README.
save_image -resolution 4.0 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_DIR)/final_small.png

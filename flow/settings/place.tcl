# CELL CHOICE
set dont_use_cells {
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1
    sg13g2_lgcp_1 sg13g2_sighold
}

# ROUTING LAYERS
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# GLOBAL PLACEMENT
set place_density 0.60
# The placer's repair passes buffer the wires of a placement that has not spread yet, and their
# buffers stay. Repair waits for the legal placement instead.
set place_keep_repairs 0

# SCAN CHAINS
set stitch_chains 1
set scan_chain_count 6
set chain_band 20.0             ;# row height of the stitching order

# TIMING
# Reset inputs are bounded by set_max_delay in place of an input delay.
set asynchronous_inputs {rst_core_n rst_mac_n}
set lane_contexts {u_lane0.u_ctx u_lane1.u_ctx}
set report_paths 10

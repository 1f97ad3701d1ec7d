# RELEASE 1.1 ECO
# Names of the new cells and nets start with this.
set eco_prefix eco1_

# CELLS
set eco_select_cell sg13g2_buf_1
set eco_mux_cell sg13g2_mux4_1
set eco_state_cell sg13g2_nor3_1
set eco_count_cell sg13g2_or3_1
set eco_what_cell sg13g2_nor2b_1
set eco_capture_cell sg13g2_nand3_1
set eco_inverter_cell sg13g2_inv_1
set eco_and_mask_cell sg13g2_and2_1
set eco_or_mask_cell sg13g2_or2_1
set eco_buffer_cell sg13g2_buf_2

# FANOUT
# The library allows 8 loads a pin, so each new buffer takes at most 8, and loads more than
# eco_cluster_gap apart in x go to separate buffers.
set eco_max_fanout 8
set eco_cluster_gap 60.0

# FILL WINDOWS
# Fill is taken out only around each new cell, by this much on each side, and put back after routing.
set eco_window_x 20.0
set eco_window_rows 3
set eco_fill_prefix eco1_fill_

# SPARE CLUSTERS
# Every standard cell must lie within spare_reach (Manhattan) of a complete cluster. On the staggered
# grid below, the worst point of the band lies about one row pitch from its nearest cluster, so the
# row pitch is held to spare_row_pitch, 30 um under the reach, which leaves room for the spread of a
# cluster's cells. Columns are two row pitches apart, and alternate rows are shifted by half a column.
set spare_reach 200.0
set spare_row_pitch 170.0
set spare_column_pitch [expr {2 * $spare_row_pitch}]

# The outer rows and columns stay this far inside the band: clear of the halos' edges in y, and of the
# west and east pin buffers (port_buffer_reach of the pins) in x.
set spare_inset_x 40.0
set spare_inset_y 12.0

# A grid point closer than spare_keepout to a pin buffer or a bank clock feed cell moves along its
# row in steps of spare_keepout_step. A cluster's cells take free sites within spare_search of it.
set spare_keepout 20.0
set spare_keepout_step 10.0
set spare_search 60.0

# The mix, in placement order: cell, short name, count. Ties are added at one for every
# spare_tie_fanout inputs.
set spare_mix {
    sg13g2_sdfrbpq_1 sdfrbpq 2
    sg13g2_slgcp_1   slgcp   1
    sg13g2_inv_1     inv     3
    sg13g2_nand2_1   nand    2
    sg13g2_nor2_1    nor     2
    sg13g2_a22oi_1   a22oi   2
    sg13g2_o21ai_1   o21ai   1
    sg13g2_a21oi_1   a21oi   1
    sg13g2_xor2_1    xor     1
    sg13g2_xnor2_1   xnor    1
    sg13g2_mux2_1    mux     1
    sg13g2_buf_4     buf     1
    sg13g2_buf_2     buf     1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_name tielo
set spare_tie_fanout 8
set spare_prefix spare

# Rounds of routing again for nets with wiring faults after the tie nets are routed.
set spare_reroute_rounds 2

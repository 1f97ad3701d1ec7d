# OUTLINE
# The core is the one frozen with the RTL: 53% starting utilization at 1.80:1 for the netlist of that
# freeze. The floorplan takes it as given, so that cells added later keep the outline, and reports the
# utilization that the netlist gives in it; the floorplan check holds both within their tolerances.
set core_width 2972.64           ;# 6193 sites of 0.48 um
set core_height 1651.86          ;# 438 rows of 3.78 um
set core_utilization 0.53        ;# target of the starting utilization
set core_utilization_tolerance 0.01
set core_ratio 1.8               ;# width over height
set core_ratio_tolerance 0.03
set core_margin_x 10.08          ;# 21 sites
set core_margin_y 11.34          ;# 3 rows
set site CoreSite

# MACROS
set macro_master RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_count 8
set macro_spacing 10.08          ;# between the two macros of a pair
set macro_halo 10.0
set pin_gap 80.16                ;# between the second and third north macro

# TRACKS
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42

# PINS
# Buses run in bit order, bit 0 at the end of the edge nearest the die's north-west corner. The
# demodulator's valid sits between the two lane words, which it qualifies for both lanes.
set pin_layer_north Metal4
set pin_layer_side Metal3
set pin_width 0.2                ;# across the edge
set pin_depth 0.72               ;# into the die
set north_pin_count 102
set pin_gap_margin 0.48          ;# from each macro's edge to the outer north pins
set west_pin_margin 0.0          ;# west pins span the band between the macro rows' halos
set east_pin_span 170.1          ;# east pins centred on the band
set north_pin_order {
    scan_in[0:5] scan_en scan_mode clk_core rst_core_n
    mac_valid mac_ready mac_data[0:63] clk_mac rst_mac_n
    stat_ready stat_valid stat_data[0:15] scan_out[0:5]
}
set west_pin_order {demod_data[0:63] demod_valid demod_data[64:127]}
set east_pin_order {erase_valid erase_data[0:47]}

# SCAN
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
}

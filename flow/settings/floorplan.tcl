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
set pin_layer_north Metal4
set pin_layer_side Metal3
set north_pin_count 102

# SCAN
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
}

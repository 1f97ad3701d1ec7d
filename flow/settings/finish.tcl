# CORNERS
set timing_corners {slow fast}

# EXTRACTION
# Sign-off extracts with the same rules and takes the capacitance 12% up at the slow corner and
# 12% down at the fast one, so the flow does likewise.
set extraction_rules IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

# ROUTED REPAIR
set eco_rounds 3
set eco_setup_margin 0.02
set eco_hold_margin 0.05

# FILL
# Decap cells break M1.b, so only plain fill cells go into the rows.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

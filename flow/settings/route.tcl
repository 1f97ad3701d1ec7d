# CORNERS
set timing_corners {slow fast}

# GLOBAL ROUTE
set route_layer_adjustment 0.3
set route_top_layer Metal5
set route_bottom_layer Metal1

# JUDGEMENT
# Detailed routing starts only from global routes without overflow and with setup nearly met.
set route_least_setup -0.1

# ANTENNAS
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# REPAIR
set setup_margin 0.05
set hold_margin 0.1

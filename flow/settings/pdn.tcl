# CELL RAILS
set rail_layer Metal1
set rail_width 0.44

# BLOCK STRAPS
set strap_layer TopMetal1
set strap_width 4.0
set strap_pitch 50.4
set strap_offset 12.0

# MACRO STRAPS
# The SRAM's VDD! pins reach only 47 um into the macro, so the pitch keeps two pairs across them.
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 4.0

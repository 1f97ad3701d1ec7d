# DESIGN
set design_top bnd
set flow_sdc $::env(FLOW_SDC)  ;# the configuration's flow constraints

# CORNER
# Every stage times the slow corner, where setup binds.
set cell_liberty sg13g2_stdcell_slow_1p08V_125C.lib
set macro_liberty_list sram_lib_slow.txt

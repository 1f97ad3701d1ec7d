set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)

proc listed {file} {
    set handle [open $file]
    set paths [split [string trim [read $handle]] "\n"]
    close $handle
    return $paths
}

set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first, since the first Liberty file sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [listed $kit/sram_lib_slow.txt] { read_liberty $lib }
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [listed $kit/sram_lef.txt] { read_lef $lef }

# CELL CHOICE
# Every flop must be a sg13g2_dfrbpq_1 so that the floorplan can swap it for sg13g2_sdfrbpq_1 pin for pin.
# Clock gates come only from the RTL, and scan cells only from the swap.
set_dont_use {
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1 sg13g2_sighold
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN RULES
# Registers keep their names and polarity, so that sign-off and the equivalence check can pair them with the RTL.
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_mac_n}
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(DESIGN_FILES)
link_design $top

# Gates whose enable is tied on would otherwise be dropped.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages

write_netlist $out/bnd.v
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 10 -format end > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt

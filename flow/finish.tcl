source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
source $::env(ROUTER_HOOKS)

set out $::env(FLOW_DIR)
read_db $out/5_3_spares.odb
source flow/views.tcl
source flow/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "finish: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# CHECKS
detailed_route -check_only -output_drc $out/finish_drc.rpt
set handle [open $out/finish_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "finish: $markers router violations"
puts "finish: [check_antennas -report_file $out/finish_antennas.rpt] antenna violations"
puts "finish: [wiring_faults] wiring faults"

set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} { incr fill }
}
puts "finish: $fill fill cells"

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $fill_cells $out/6_final.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $out/6_final_supplies.v

# EXTRACTED TIMING
read_extraction $out/6_final $timing_corners
report_corners finish $timing_corners
puts [format "finish: worst hold at a macro input %.3f ns" [report_macro_hold $out/finish_macro_hold.rpt $timing_corners]]
report_clock_skew > $out/finish_skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} > $out/finish_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} > $out/finish_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/finish_drv.rpt

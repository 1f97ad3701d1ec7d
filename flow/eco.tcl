source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
source $::env(ROUTER_HOOKS)

set out $::env(FLOW_DIR)
read_db $out/5_route.odb
source flow/views.tcl
source flow/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The extraction drops the router's patches, so the routed database is saved first.
write_db $out/5_2_eco.odb
write_def $out/5_2_eco.def

# LAST VIOLATIONS
read_extraction $out/5_2_eco $timing_corners
report_corners eco-start $timing_corners
set failing 0
foreach corner $timing_corners {
    foreach side {max min} {
        set margin [expr {$side eq "max" ? 0.0 : $eco_hold_margin - 0.05}]
        if {[lindex [corner_slack $corner $side] 0] < $margin} { incr failing }
    }
}
sta::with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limits [regexp -all -line {VIOLATED} $limits]
puts "eco: $failing corner checks below their margin, $limits limit violations"

# REPAIR
# Only a routed database that misses gets a round of repair, routed and extracted again.
if {$failing || $limits} {
    routed_repair $eco_rounds $eco_setup_margin $eco_hold_margin \
        [list -ext_model_file $platform/$extraction_rules] \
        [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
    global_connect
    write_db $out/5_2_eco.odb
    write_def $out/5_2_eco.def
    read_extraction $out/5_2_eco $timing_corners
    report_corners eco $timing_corners
} else {
    puts "eco: nothing to repair, the routed database passes unchanged"
}

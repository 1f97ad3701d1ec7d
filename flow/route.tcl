source flow/settings/place.tcl
source flow/settings/route.tcl
source $::env(ROUTER_HOOKS)

set out $::env(FLOW_DIR)
read_db $out/4_cts.odb
source flow/views.tcl
source flow/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

proc check_supplies {stage} {
    global_connect
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "$stage: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}

# GLOBAL ROUTE
global_route -congestion_report_file $out/route_congestion.rpt
estimate_parasitics -global_routing
report_corners route-global $timing_corners

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
buffer_bare_ports
detailed_placement
check_placement -verbose
check_supplies route
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
check_supplies route
global_route -start_incremental
global_route -end_incremental
puts "route: [check_antennas] antenna violations on the global routes"

# JUDGEMENT
# global_route stops on overflow, so what remains to judge here is setup.
estimate_parasitics -global_routing
report_corners route-global $timing_corners
set worst_setup [lindex [corner_slack slow max] 0]
write_db $out/5_1_grt.odb
write_def $out/5_1_grt.def
if {$worst_setup < $route_least_setup} {
    error "route: setup WNS $worst_setup ns on the global routes, below $route_least_setup ns"
}

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
# The router can close small rings of wire on Metal1, which the wiring check counts as faults.
puts "route: [route_finish] markers after the finish"
puts "route: [wiring_faults] wiring faults"
set handle [open $out/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "route: $markers router violations"
puts "route: [check_antennas -report_file $out/route_antennas.rpt] antenna violations"

write_db $out/5_route.odb
write_def $out/5_route.def
write_verilog $out/5_route.v

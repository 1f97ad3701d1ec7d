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

# WIRING FAULTS
# The router can close a ring between a load's pin and an antenna diode that abuts it, and routes the
# net the same way again. A faulted net therefore loses its wire and its diodes and is routed again,
# and the antenna check must then pass on it without them.
set block [ord::get_db_block]
set db [ord::get_db]
set fault_nets [wiring_fault_nets]
puts "eco: [llength $fault_nets] nets with wiring faults[expr {[llength $fault_nets] ? ": [join $fault_nets {, }]" : ""}]"
if {[llength $fault_nets]} {
    global_route -start_incremental
    set diodes 0
    foreach name $fault_nets {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ne $antenna_diode} continue
            $iterm disconnect
            odb::dbInst_destroy $inst
            incr diodes
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer $route_top_layer -verbose 1
    set remaining [wiring_faults]

    # A ring that closes through its driver's output pin comes back when the net alone is routed
    # again, and moves with the driver. The driver then takes the next drive strength, whose output
    # pin has another shape, at the nearest free place in its row, and its nets are routed again.
    if {$remaining} {
        set site [[[lindex [$block getRows] 0] getSite] getWidth]
        set ring_nets [wiring_fault_nets]
        global_route -start_incremental
        foreach name $ring_nets {
            set driver ""
            foreach iterm [[$block findNet $name] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} { error "eco: net $name has no driver to resize" }
            set master [[$driver getMaster] getName]
            if {![regexp {^(sg13g2_(?:inv|buf))_(\d+)$} $master -> family strength]} {
                error "eco: driver [$driver getName] of $name is a $master"
            }
            set larger [$db findMaster ${family}_[expr {2 * $strength}]]
            if {$larger eq "NULL"} { error "eco: no larger cell than $master" }
            set box [$driver getBBox]
            set width [$larger getWidth]
            set placed 0
            foreach step {0 -1 1 -2 2 -3 3} {
                set x [expr {[$box xMin] + $step * $site}]
                set free 1
                foreach other [$block getInsts] {
                    if {$other eq $driver} continue
                    set other_box [$other getBBox]
                    if {[$other_box xMin] < $x + $width && [$other_box xMax] > $x
                            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
                        set free 0
                        break
                    }
                }
                if {!$free} continue
                $driver swapMaster $larger
                $driver setLocation $x [$box yMin]
                foreach iterm [$driver getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
                }
                puts "eco: [$driver getName] on $name from $master to [$larger getName], moved by $step sites"
                set placed 1
                break
            }
            if {!$placed} { error "eco: no free place for [$larger getName] beside [$driver getName] on $name" }
        }
        global_route -end_incremental
        detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
            -top_routing_layer $route_top_layer -verbose 1
        set remaining [wiring_faults]
    }

    set violations 0
    foreach name $fault_nets { incr violations [check_antennas -net $name] }
    puts "eco: $diodes diodes taken out, $remaining wiring faults and $violations antenna violations on those nets after routing them again"
    if {$remaining || $violations} {
        sta::with_output_to_variable faults { check_wiring -verbose }
        puts $faults
        error "eco: the faulted nets did not route clean"
    }
}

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

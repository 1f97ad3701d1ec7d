# Layout steps that flow/route.tcl, flow/eco.tcl and flow/finish.tcl call by a name of their own.
# Each wraps one of the router's own commands, which OpenROAD does not have; a flow run on another
# router replaces this file. The stage scripts source it from $::env(ROUTER_HOOKS).

# After detailed routing: the router's finishing pass. Returns the markers it leaves.
proc route_finish {} {
    return [finish_route]
}

# The router's count of wiring faults in the routed database.
proc wiring_faults {} {
    return [check_wiring]
}

# Repair of a routed database in rounds, each routed and extracted again.
proc routed_repair {rounds setup_margin hold_margin extract_args route_args} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract_args -route_args $route_args
}

# The nets that the router's wiring check faults, one name each. Every fault line must parse.
proc wiring_fault_nets {} {
    sta::with_output_to_variable text { set count [check_wiring -verbose] }
    set nets {}
    set found 0
    foreach line [split $text "\n"] {
        if {[regexp {^([A-Z][a-z]+(?: [a-z]+)?) (\S+) (\S+) \([-0-9., ]+\)$} $line -> kind net layer]} {
            incr found
            if {$net ni $nets} { lappend nets $net }
        }
    }
    if {$found != $count} {
        error "wiring_fault_nets: the wiring check gave $count faults and $found lines that name a net"
    }
    return $nets
}

# Detailed routing of the nets that a metal-only change touched, between the given layers, with the
# router's own antenna cure left out, because it may add diodes. Returns the markers left.
proc route_changed_nets {drc_file bottom top} {
    detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top \
        -skip_antennas -verbose 1
    return [route_check $drc_file]
}

# The markers of the routed database, counted from a fresh check.
proc route_check {drc_file} {
    detailed_route -check_only -output_drc $drc_file
    set handle [open $drc_file]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $markers
}

# Antenna repair by metal bridges alone: no diode, repeater or other cell.
proc repair_antennas_by_layers {} {
    repair_antennas -jumper_only
}

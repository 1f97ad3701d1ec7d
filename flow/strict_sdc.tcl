# SDC QUERIES
proc strict_query {command args} {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -quiet - -of_objects { return [::unchecked::$command {*}$args] }
            -filter - -hsc { lappend options $word [lindex $args [incr i]] }
            default {
                if {[string match -* $word]} { lappend options $word } else { lappend patterns {*}$word }
            }
        }
    }
    foreach pattern $patterns {
        if {![llength [::unchecked::$command {*}$options $pattern]]} {
            error "$command: '$pattern' matches nothing"
        }
    }
    return [::unchecked::$command {*}$args]
}

# A query in the SDC that matches nothing stops the stage, where read_sdc would only warn.
proc read_sdc_strict {file} {
    namespace eval ::unchecked {}
    set commands {get_ports get_pins get_cells get_nets get_clocks}
    foreach command $commands {
        rename ::$command ::unchecked::$command
        proc ::$command {args} "strict_query $command {*}\$args"
    }
    set failed [catch {read_sdc $file} message]
    foreach command $commands {
        rename ::$command {}
        rename ::unchecked::$command ::$command
    }
    if {$failed} { error "sdc: $message" }
}

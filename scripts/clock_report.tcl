set corner $::env(CLOCK_CORNER)
set result [open $::env(CLOCK_RESULT) w]

proc record {args} {
    puts $::result [join $args "\t"]
    flush $::result
}

proc clock_names {pin} {
    lsort [lmap clock [get_property $pin clocks] { get_name $clock }]
}

proc role {pin} {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} { return sram }
    if {[get_property $cell is_clock_gate]} { return gate }
    if {[get_property $cell is_buffer]} { return buffer }
    if {[get_property $cell is_inverter]} { return inverter }
    if {[get_property $pin is_register_clock]} { return register }
    return other
}

# Early and late arrival of the clock's rising edge at a pin, in ns, with the transition it makes there.
proc rising_arrival {pin clock} {
    sta::with_output_to_variable text [list report_arrival -digits 6 $pin]
    set number {-?[0-9.]+(?:e-?[0-9]+)?|---}
    if {![regexp "\\($clock \\^\\) r ($number):($number) f ($number):($number)" $text -> rise_early rise_late fall_early fall_late]} {
        return [list --- --- none]
    }
    if {$rise_early ne "---" || $fall_early eq "---"} { return [list $rise_early $rise_late r] }
    return [list $fall_early $fall_late f]
}

# Whether a clock gate lies between the port and a pin, walking up through the drivers of the clock nets.
proc behind_gate {pin} {
    global gated_nets
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return 0 }
    set name [get_full_name $net]
    if {[info exists gated_nets($name)]} { return $gated_nets($name) }
    set gated_nets($name) 0
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_clock_gate]} {
            set gated_nets($name) 1
            break
        }
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $input] && [behind_gate $input]} {
                set gated_nets($name) 1
                break
            }
        }
    }
    return $gated_nets($name)
}

# VIEWS
# The flow's view file picks the LEF and Liberty files. A session loads one corner only, because
# OpenSTA mixes the clock latencies of corners loaded side by side.
set timing_corners [list $corner]
source flow/views.tcl
read_def $::env(CLOCK_DEF)
source flow/strict_sdc.tcl

# PARASITICS AND CONSTRAINTS
# The SPEF goes in ahead of the SDC, so the port delays that the SDC places on the mean clock arrival
# are worked out on the extracted wires.
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc_strict $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
record session $::env(CLOCK_MODE) $corner

# CLOCKS
foreach clock [all_clocks] {
    set name [get_name $clock]
    set source [lindex [get_property $clock sources] 0]
    lassign [rising_arrival $source $name] early late
    record clock $name [get_property $clock period] [get_full_name $source] $early $late \
        [get_property $source slew_max]
}

# REGISTER AND MACRO CLOCK PINS
set sinks [all_registers -clock_pins]
set latches [all_registers -clock_pins -level_sensitive]
foreach pin $sinks {
    set clocks [clock_names $pin]
    if {[llength $clocks] == 1} {
        lassign [rising_arrival $pin [lindex $clocks 0]] early late transition
    } else {
        lassign {--- --- none} early late transition
    }
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
        set kind sram
    } elseif {$pin in $latches} {
        set kind latch
    } else {
        set kind flop
    }
    record sink $kind [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
        [join $clocks ,] $early $late $transition [get_property $pin slew_max] [behind_gate $pin]
}

# CLOCK NETWORK
set tree_pins 0
foreach db_net [sta::find_all_clk_nets] {
    set net [sta::find_net [$db_net getName]]
    foreach pin [get_pins -of_objects $net] {
        record tree [get_full_name $pin] [role $pin] [get_property $pin direction] [join [clock_names $pin] ,] \
            [get_property $pin slew_max]
        incr tree_pins
    }
}

# SPEF COVERAGE
# A net missing from the SPEF is timed without its wire and reads as a plausible arrival, so every
# clock net that the SPEF leaves out is named.
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "no parasitic annotation summary"
}
set missing 0
foreach line [split $text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin ne "" && $pin ne "NULL" && [sta::is_clock $pin]} {
        record unannotated $name
        incr missing
    }
}
record annotation $unannotated $missing

record done [llength $sinks] $tree_pins
close $result

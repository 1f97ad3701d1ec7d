set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set corner $::env(GATE_SLACK_CORNER)
set reports $::env(GATE_SLACK_REPORTS)
set result [open $::env(GATE_SLACK_RESULT) w]
set records 0

proc listed {file} {
    set handle [open $file]
    set paths [split [string trim [read $handle]] "\n"]
    close $handle
    return $paths
}

proc record {args} {
    puts $::result [join $args "\t"]
    flush $::result
    incr ::records
}

# VIEWS
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [listed $kit/sram_lef.txt] { read_lef $lef }
set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib} $corner]
read_liberty $platform/lib/$cells
foreach lib [listed $kit/sram_lib_$corner.txt] { read_liberty $lib }
read_def $::env(GATE_SLACK_DEF)

# PARASITICS AND CONSTRAINTS
# The SPEF goes in ahead of the SDC, which places the port delays on the registers' mean clock arrival.
read_spef $::env(GATE_SLACK_SPEF)

# A net that the SPEF leaves out is timed without its wire, so a SPEF of another layout that lacks
# some of this layout's nets fails here. Drivers of open outputs have no net to annotate.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found} $annotation -> count listing]} {
    error "unreadable parasitic annotation report"
}
set unannotated {}
foreach name [split [string trim $listing] "\n"] {
    set name [string trim $name]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [$pin net]
        if {$net eq "NULL"} continue
    } else {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} { error "unannotated driver $name not found" }
        set net [get_nets -quiet -of_objects $port]
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers without parasitics in $::env(GATE_SLACK_SPEF), the first [lindex $unannotated 0]"
}
source flow/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(GATE_SLACK_SDC)
set_propagated_clock [all_clocks]
sta::set_report_path_digits 4

record session $corner

# GATES
# The spare stage's gates are tied off, with no clock and no enable path, so they are left out by
# name and only listed.
set gates {}
foreach gate [get_cells -quiet * -filter "ref_name =~ sg13g2_slgcp_*"] {
    if {[string match "$::env(GATE_SLACK_SPARE_PREFIX)*" [get_full_name $gate]]} {
        record spare [get_full_name $gate]
    } else {
        lappend gates $gate
    }
}
if {![llength $gates]} { error "gate_slack: no sg13g2_slgcp cell in the layout" }
set enables [lmap gate $gates { get_pins [get_full_name $gate]/GATE }]

# FANOUT
# Registers below a gate, counted through the buffers and inverters of its gated clock.
set register_clocks {}
foreach pin [all_registers -clock_pins] { dict set register_clocks [get_full_name $pin] 1 }

proc registers_below {pin depth} {
    if {$depth > 20} { error "gate_slack: no end below [get_full_name $pin]" }
    set count 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        if {[dict exists $::register_clocks [get_full_name $load]]} {
            incr count
            continue
        }
        set cell [get_cells -of_objects $load]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $outputs] != 1 || [llength $inputs] != 1} {
            error "gate_slack: [get_full_name $cell] on a gated clock is neither register nor buffer"
        }
        incr count [registers_below [lindex $outputs 0] [expr {$depth + 1}]]
    }
    return $count
}

# ENABLE PATHS
# One path for each GATE pin, side and path group. The clock-to-clock max delays of the crossings
# end at some enables as well, in a group of their own and without the clock latency, so a pin's
# worst path can be one of those. Each pin must still have a gating check against its own CLK pin.
set worst {max {} min {}}
set checked {max {} min {}}
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -to $enables -endpoint_path_count 1 -group_path_count 100000000]
    foreach end $ends {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [format %.4f [expr {[$end slack] * 1e9}]]
        if {[$end is_check]} {
            set kind check
            set capture [get_full_name [get_property $end endpoint_clock_pin]]
            if {$capture ne "[string range $pin 0 end-5]/CLK"} { error "gate_slack: $pin is checked against $capture" }
            dict set checked $side $pin $slack
        } elseif {[$end is_path_delay]} {
            set kind ${side}_delay
        } else {
            error "gate_slack: $pin ends a path of [$end check_role]"
        }
        if {[dict exists $worst $side $pin] && [lindex [dict get $worst $side $pin] 0] <= $slack} continue
        dict set worst $side $pin [list $slack [get_full_name [get_property $end startpoint]] $kind]
    }
}

foreach gate $gates {
    set name [get_full_name $gate]
    set clocks [lsort -unique [lmap clock [get_property [get_pins $name/CLK] clocks] { get_name $clock }]]
    set row [list gate $name [get_property $gate ref_name] [join $clocks ,] [registers_below [get_pins $name/GCLK] 0]]
    foreach side {max min} {
        if {[dict exists $checked $side $name/GATE]} {
            lappend row {*}[dict get $worst $side $name/GATE]
        } else {
            lappend row - - -
        }
    }
    record {*}$row
}

# CLOCK EXPANDED CHECK
# The gate with the worst gating check of each side is reported in full. Among its paths, the one
# with that slack must show the capture clock at the gate's CLK pin.
foreach side {max min} {
    set pin ""
    dict for {candidate slack} [dict get $checked $side] {
        if {$pin eq "" || $slack < [dict get $checked $side $pin]} { set pin $candidate }
    }
    if {$pin eq ""} { error "gate_slack: no $side check at any GATE pin" }
    set gate [string range $pin 0 end-5]
    sta::redirect_string_begin
    report_checks -path_delay $side -to [get_pins $pin] -format full_clock_expanded -digits 4
    set text [sta::redirect_string_end]
    set handle [open $reports/${corner}_$side.rpt w]
    puts $handle $text
    close $handle

    set confirmed 0
    foreach path [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
        set capture [string range $path [string first "data arrival time" $path] end]
        if {[regexp {\n\s*(-?[0-9.]+)\s+slack} $path -> slack]
            && abs($slack - [dict get $checked $side $pin]) < 0.0002
            && [string first "$gate/CLK (" $capture] >= 0} { set confirmed 1 }
    }
    if {!$confirmed} { error "gate_slack: the $side report of $pin shows no check against $gate/CLK" }
    record check $side $pin [dict get $checked $side $pin]
}

record done [expr {$records + 1}]
close $result

set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set corner $::env(MARGINS_CORNER)
set reports $::env(MARGINS_REPORTS)
set result [open $::env(MARGINS_RESULT) w]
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

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

proc clock_name {clock} {
    expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}
}

# VIEWS
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [listed $kit/sram_lef.txt] { read_lef $lef }
set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib} $corner]
read_liberty $platform/lib/$cells
foreach lib [listed $kit/sram_lib_$corner.txt] { read_liberty $lib }
read_def $::env(MARGINS_DEF)

# PARASITICS AND CONSTRAINTS
# The SPEF goes in ahead of the SDC, which places the port delays on the registers' mean clock arrival.
read_spef $::env(MARGINS_SPEF)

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
    error "[llength $unannotated] loaded drivers without parasitics in $::env(MARGINS_SPEF), the first [lindex $unannotated 0]"
}
source flow/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(MARGINS_SDC)
set_propagated_clock [all_clocks]
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 4

record session $corner
record period clk_core [get_property [get_clocks clk_core] period]

# DERATES
# Read back from the timer, so the report states the derates that the delays carry.
write_sdc -no_timestamp $reports/${corner}_effective.sdc
set handle [open $reports/${corner}_effective.sdc]
set derates {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_timing_derate .*-(early|late) ([0-9.]+)$} $line -> side value]} {
        dict lappend derates $side $value
    }
}
close $handle
foreach side {early late} {
    if {![dict exists $derates $side] || [llength [lsort -unique [dict get $derates $side]]] != 1} {
        error "margins: no single $side derate in the constraints"
    }
}
record derate [lindex [dict get $derates early] 0] [lindex [dict get $derates late] 0]

# CLOCK ARRIVALS
proc rising_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk_core \^\) r (\S+):(\S+) f} $text -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
        error "margins: no rising clk_core arrival at [get_full_name $pin]"
    }
    list $early $late
}

# Cells between the port and a clock net, counting clock gates; a gate is followed through its CLK pin.
proc levels {net} {
    global levels_of
    set name [$net getName]
    if {[info exists levels_of($name)]} { return $levels_of($name) }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [set levels_of($name) 0] }
    set inputs [lmap iterm [[$driver getInst] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $inputs] > 1} {
        set inputs [lmap iterm $inputs { if {[[$iterm getMTerm] getName] ne "CLK"} continue; set iterm }]
    }
    if {[llength $inputs] != 1} { error "margins: no clock input on [[$driver getInst] getName]" }
    set levels_of($name) [expr {[levels [[lindex $inputs 0] getNet]] + 1}]
}

set block [ord::get_db_block]
set sum 0.0
set depth {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk_core"} continue
    lassign [rising_arrival $pin] early late
    set sum [expr {$sum + ($early + $late) / 2}]
    lappend depth [levels [$block findNet [get_full_name [get_nets -of_objects $pin]]]]
}
set count [llength $depth]
if {!$count} { error "margins: clk_core reaches no register" }
record mean clk_core [format %.4f [expr {$sum / $count}]] $count
record levels clk_core [format %.3f [expr {[tcl::mathop::+ {*}$depth] / double($count)}]] \
    [tcl::mathfunc::min {*}$depth] [tcl::mathfunc::max {*}$depth]

set banks [lsort [lmap inst [get_cells *] {
    if {[get_property $inst ref_name] ne $::env(MARGINS_MASTER)} continue
    get_full_name $inst
}]]
if {![llength $banks]} { error "margins: no placed $::env(MARGINS_MASTER)" }
foreach bank $banks {
    foreach pin {A_CLK B_CLK} {
        lassign [rising_arrival [get_pins $bank/$pin]] early late
        record sram $bank $pin [format %.4f $early] [format %.4f $late]
    }
}

# CLOCK PATH TO EACH BANK
proc microns {value} {
    format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc routed_length {net} {
    utl::redirectStringBegin
    report_wire_length -net [$net getName] -detailed_route
    set text [utl::redirectStringEnd]
    if {![regexp {wire length: ([0-9.]+)um} $text -> length]} {
        error "margins: no routed length for [$net getName]"
    }
    return $length
}

# Walks from the bank's B_CLK up through the drivers of the clock nets to the port, with the placement,
# routed length and load count of each net.
foreach bank $banks {
    set iterm [[$block findInst $bank] findITerm B_CLK]
    set level 0
    while {1} {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        set length [routed_length $net]
        if {$driver eq ""} {
            set ports [$net getBTerms]
            if {[llength $ports] != 1} { error "margins: clock net [$net getName] has no driver" }
            set port [lindex $ports 0]
            set box [$port getBBox]
            lassign [rising_arrival [get_ports [$port getName]]] early late
            record stage $bank $level [$port getName] port [microns [$box xMin]] [microns [$box yMin]] \
                [$net getName] $length $loads $early $late
            break
        }
        set inst [$driver getInst]
        lassign [$inst getLocation] x y
        lassign [rising_arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]]] early late
        record stage $bank $level [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] \
            [$net getName] $length $loads $early $late
        set inputs [lmap other [$inst getITerms] { if {![$other isInputSignal]} continue; set other }]
        if {[llength $inputs] != 1} { error "margins: clock driver [$inst getName] is no buffer" }
        set iterm [lindex $inputs 0]
        if {[incr level] > 30} { error "margins: no port above $bank/B_CLK" }
    }
}

# PATH DETAIL
# The worst path of a selection, with its clock arrivals read from the expanded report, which is kept.
# A path end is freed by the timer's next search, so everything is taken from it before the next one.
proc detail {label side selection} {
    set ends [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "margins: no $side path for $label" }
    set end [lindex $ends 0]
    set slack [ns [$end slack]]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set capture_pin [get_full_name [get_property $end endpoint_clock_pin]]
    set clocks [list [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]]]
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    set handle [open $::reports/${::corner}_$label.rpt w]
    puts $handle $text
    close $handle

    set section launch
    set previous ""
    set figures {}
    set row {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
            dict set figures ${section}_edge $time
        } elseif {[regexp $row $line -> delay time pin]} {
            if {$section eq "launch" && $pin eq $start && $previous ne ""} {
                dict set figures launch_clock $previous
                dict set figures start_time $time
            }
            if {$section eq "capture" && $pin eq $capture_pin} { dict set figures capture_clock $time }
            if {$section eq "launch" && $pin eq $finish} { dict set figures arrival $time }
            set previous $time
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line]} {
            set section capture
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay]} {
            dict set figures uncertainty $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
            dict set figures crpr $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library (setup|hold) time} $line -> delay]} {
            dict set figures check $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
            dict set figures slack $value
        }
    }
    foreach key {launch_edge capture_edge launch_clock start_time arrival capture_clock uncertainty check slack} {
        if {![dict exists $figures $key]} { error "margins: no $key in the report of $label" }
    }
    if {![dict exists $figures crpr]} { dict set figures crpr 0.0000 }
    if {abs([dict get $figures slack] - $slack) > 0.0002} {
        error "margins: the report of $label gives slack [dict get $figures slack], the path $slack"
    }
    set launch [expr {[dict get $figures launch_clock] - [dict get $figures launch_edge]}]
    set capture [expr {[dict get $figures capture_clock] - [dict get $figures capture_edge]}]
    set cycle [expr {[dict get $figures capture_edge] - [dict get $figures launch_edge]}]
    record path $label $side $slack $start $finish {*}$clocks [format %.4f $launch] \
        [format %.4f [expr {[dict get $figures start_time] - [dict get $figures launch_clock]}]] \
        [format %.4f [expr {[dict get $figures arrival] - [dict get $figures start_time]}]] \
        [format %.4f $capture] [dict get $figures uncertainty] [dict get $figures crpr] \
        [dict get $figures check] [format %.4f $cycle]
}

proc cells_of {pattern} {
    set cells [get_cells $pattern]
    if {![llength $cells]} { error "margins: no cell matches $pattern" }
    return $cells
}

# BANK INPUTS
# Worst hold of each group of timed bank inputs; tied inputs have no path and are counted apart.
foreach bank $banks {
    set groups {}
    foreach pin [get_pins $bank/*] {
        if {[get_property $pin direction] ne "input"} continue
        set name [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
        if {[string match *_CLK $name]} continue
        dict lappend groups $name $pin
    }
    dict for {group pins} $groups {
        set ends [find_timing_paths -path_delay min -to $pins -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            record untimed $bank $group [llength $pins]
            continue
        }
        set end [lindex $ends 0]
        record hold $bank $group [ns [$end slack]] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]
    }
    set name [string map {. _} $bank]
    detail ${name}_din_hold min [list -to [get_pins $bank/B_DIN*]]
    detail ${name}_read max [list -from [get_cells $bank]]
}

# ONE-CYCLE LOOPS
set context [cells_of {u_lane*.u_ctx.*}]
set map_word [cells_of {u_lane*.u_map.word*}]
detail context_loop max [list -from $context -to $context]
detail map_loop max [list -from $map_word -to $map_word]
detail map_select max [list -to [cells_of {u_lane*.u_map.far_word* u_lane*.u_map.near_match*}]]

# A loop's write also starts at the select registers ahead of it, which lie outside the loop's own cells.
detail context_write max [list -to $context]
detail map_write max [list -to $map_word]

# ENDPOINTS
# One path for every endpoint, the worst first, each with its start and its clocks.
set ends [find_timing_paths -path_delay max -endpoint_path_count 1 -group_path_count 100000000 -sort_by_slack]
if {![llength $ends]} { error "margins: no setup endpoint" }
set handle [open $::env(MARGINS_ENDPOINTS) w]
foreach end $ends {
    puts $handle [join [list [ns [$end slack]] [$end check_role] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] [clock_name [get_property $end startpoint_clock]] \
        [clock_name [get_property $end endpoint_clock]]] "\t"]
}
close $handle
record endpoints [llength $ends]

record done [expr {$records + 1}]
close $result

set step $::env(VIEWS_STEP)
set platform $::env(PLATFORM_DIR)
set result [open $::env(VIEWS_RESULT) w]

proc listed {file} {
    set handle [open $file]
    set paths [split [string trim [read $handle]] "\n"]
    close $handle
    return $paths
}

proc record {args} {
    puts $::result [join $args "\t"]
    flush $::result
}

# Via shapes have no single layer and are left out.
proc record_boxes {kind name boxes} {
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        record $kind $name [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Worst setup and hold slack of the paths from or to each port interface, one path a group.
proc record_interfaces {} {
    set interfaces {
        demod demod_* input
        erase erase_* output
        mac mac_* input
        mac mac_* output
        stat stat_* input
        stat stat_* output
    }
    foreach {name pattern direction} $interfaces {
        set ports [get_ports -quiet -filter "direction == $direction" $pattern]
        set interface ${name}_$direction
        record interface $interface [llength $ports]
        if {![llength $ports]} continue
        set end_side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths $end_side $ports -path_delay $side -group_path_count 1 \
                -endpoint_path_count 1 -sort_by_slack]
            foreach end $ends {
                set group [expr {[$end is_path_delay] ? "max_delay" : [get_name [$end target_clk]]}]
                set path [$end path]
                record path $interface $check $group [nanoseconds [$end slack]] \
                    [nanoseconds [[$path start_path] arrival]] [nanoseconds [$end target_clk_delay]] \
                    [get_full_name [lindex [$path pins] end]] [get_full_name [$end pin]]
            }
            report_checks $end_side $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
                -format full_clock_expanded -digits 3 >> $::env(VIEWS_PATHS)
        }
    }
}

proc nanoseconds {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

# Early and late arrival of the rising clock edge at a register clock pin, in ns.
proc rising_arrival {clock pin} {
    # The body runs in the scope of with_output_to_variable, so it is built as a list.
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

# SRAM macros are no sinks of the clock tree and are left out of the mean.
proc record_mean_arrival {clock} {
    set macros {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} { lappend macros [$master getName] }
        }
    }
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
        lassign [rising_arrival $clock $pin] early late
        set total [expr {$total + ($early + $late) / 2}]
        incr count
    }
    if {!$count} { error "no register of $clock" }
    record mean_arrival $clock [format %.4f [expr {$total / $count}]] $count
}

switch $step {
    abstract {
        # ABSTRACT
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $::env(VIEWS_LEF)
        set master [[ord::get_db] findMaster bnd]
        if {$master eq "NULL"} { error "no MACRO bnd in $::env(VIEWS_LEF)" }
        record units [[[ord::get_db] getTech] getDbUnitsPerMicron]
        record size [$master getWidth] [$master getHeight]
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            record port $name [$mterm getIoType] [$mterm getSigType]
            foreach mpin [$mterm getMPins] { record_boxes shape $name [$mpin getGeometry] }
        }
        record_boxes obstruction - [$master getObstructions]
    }
    layout {
        # ROUTED LAYOUT
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        foreach lef [listed $::env(KIT_DIR)/sram_lef.txt] { read_lef $lef }
        read_def $::env(VIEWS_DEF)
        set block [ord::get_db_block]
        record units [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        record die [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            record port $name [$bterm getIoType] [$bterm getSigType]
            foreach bpin [$bterm getBPins] { record_boxes shape $name [$bpin getBoxes] }
        }
    }
    model - routed {
        set corner $::env(VIEWS_CORNER)
        set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib} $corner]
        source flow/strict_sdc.tcl

        if {$step eq "model"} {
            # WRAPPER ON THE TIMING VIEW
            read_lef $platform/lef/sg13g2_tech.lef
            read_lef $::env(VIEWS_LEF)
            read_liberty $platform/lib/$cells
            read_liberty $::env(VIEWS_LIBERTY)
            read_verilog $::env(VIEWS_WRAPPER)
            link_design bnd_wrapper
        } else {
            # ROUTED BLOCK
            read_lef $platform/lef/sg13g2_tech.lef
            read_lef $platform/lef/sg13g2_stdcell.lef
            foreach lef [listed $::env(KIT_DIR)/sram_lef.txt] { read_lef $lef }
            read_liberty $platform/lib/$cells
            foreach lib [listed $::env(KIT_DIR)/sram_lib_$corner.txt] { read_liberty $lib }
            read_verilog $::env(VIEWS_NETLIST)
            link_design bnd
        }

        # CONSTRAINTS
        set ::clock_tree_built 1
        read_sdc_strict $::env(VIEWS_SDC)
        set_propagated_clock [all_clocks]
        if {$step eq "routed"} {
            source $platform/setRC.tcl
            read_spef $::env(VIEWS_SPEF)
        }

        # BOUNDARY TIMING
        record_interfaces

        # REFERENCE PINS AND MEAN ARRIVAL
        if {$step eq "routed"} {
            foreach {clock pattern} $::env(VIEWS_REFERENCES) {
                set pin [get_pins -quiet $pattern]
                if {[llength $pin] != 1} { error "the reference pin $pattern of $clock matches [llength $pin] pins" }
                record reference $clock [get_full_name $pin] {*}[rising_arrival $clock $pin]
            }
            foreach clock {clk_core clk_mac} { record_mean_arrival $clock }
        }

        # PARASITICS
        # Outputs left open (unused SRAM read ports, spare buffers) have no net to annotate.
        if {$step eq "routed"} {
            with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
            if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found} $annotation -> count listing]} {
                error "unreadable parasitic annotation report"
            }
            set names [split [string trim $listing] "\n"]
            if {[llength $names] != $count} { error "the parasitic annotation report lists [llength $names] of $count drivers" }
            set loaded 0
            foreach name $names {
                set pin [get_pins -quiet [string trim $name]]
                if {[llength $pin] != 1} { error "unannotated driver $name not found" }
                set net [get_nets -quiet -of_objects $pin]
                if {![llength $net]} continue
                if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                    || [llength [get_ports -quiet -of_objects $net]]} {
                    incr loaded
                }
            }
            record annotation $count $loaded
        }
    }
    default {
        error "unknown step $step"
    }
}

record done
close $result

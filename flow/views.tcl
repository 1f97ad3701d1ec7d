source flow/settings/flow.tcl

# LIBRARIES
proc listed {file} {
    set handle [open $file]
    set paths [split [string trim [read $handle]] "\n"]
    close $handle
    return $paths
}

set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)

# A stage that starts from a database already holds the LEF views.
if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach lef [listed $kit/sram_lef.txt] { read_lef $lef }
}

# CORNERS
# A stage that sets timing_corners before this file times those corners side by side.
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib sram_lib_slow.txt}
    typ {sg13g2_stdcell_typ_1p20V_25C.lib sram_lib_typ.txt}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib sram_lib_fast.txt}
}
if {![info exists timing_corners]} {
    read_liberty $platform/lib/$cell_liberty
    foreach lib [listed $kit/$macro_liberty_list] { read_liberty $lib }
} else {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        lassign [dict get $corner_views $corner] cells macros
        read_liberty -corner $corner $platform/lib/$cells
        foreach lib [listed $kit/$macros] { read_liberty -corner $corner $lib }
    }
}

# TIMING FIGURES
proc corner_slack {corner side} {
    # Worst slack and the sum of the negative ones, in ns, over the endpoints of one corner.
    set ends [find_timing_paths -path_delay $side -scenes $corner -endpoint_path_count 1 \
        -group_path_count 1000000 -slack_max 0.0]
    set total 0.0
    foreach end $ends { set total [expr {$total + [$end slack]}] }
    set worst [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $worst] ? [[lindex $worst 0] slack] : 0.0}]
    list [expr {$worst * 1e9}] [expr {$total * 1e9}] [llength $ends]
}

proc report_corners {stage corners} {
    foreach corner $corners {
        lassign [corner_slack $corner max] setup_worst setup_total setup_count
        lassign [corner_slack $corner min] hold_worst hold_total hold_count
        puts [format "%s: %s setup WNS %.3f ns, TNS %.3f ns (%d ends); hold WNS %.3f ns, TNS %.3f ns (%d ends)" \
            $stage $corner $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
    }
}

proc report_macro_hold {file corners} {
    # Worst hold slack at the inputs of each macro, corner by corner.
    set handle [open $file w]
    puts $handle [format "%-36s %-6s %6s %9s  %s" macro corner inputs "hold(ns)" pin]
    set worst 1e9
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set inputs {}
        foreach pin [get_pins -quiet "$name/*" -filter "direction == input"] {
            if {![regexp {_CLK$} [get_full_name $pin]]} { lappend inputs $pin }
        }
        foreach corner $corners {
            set ends [find_timing_paths -to $inputs -path_delay min -scenes $corner \
                -endpoint_path_count 1 -group_path_count 100000 -sort_by_slack]
            if {![llength $ends]} {
                puts $handle [format "%-36s %-6s %6d %9s" $name $corner 0 -]
                continue
            }
            set end [lindex $ends 0]
            set slack [expr {[$end slack] * 1e9}]
            set worst [expr {min($worst, $slack)}]
            puts $handle [format "%-36s %-6s %6d %9.3f  %s" $name $corner [llength $ends] $slack \
                [get_full_name [$end pin]]]
        }
    }
    close $handle
    return $worst
}

# PARASITICS
proc read_extraction {spef_stem corners} {
    # Extracts once, writes one SPEF a corner with the capacitance scaled, and reads each back.
    global platform extraction_rules capacitance_scale
    extract_parasitics -ext_model_file $platform/$extraction_rules
    write_spef $spef_stem.spef
    foreach corner $corners {
        set input [open $spef_stem.spef]
        set text [read $input]
        close $input
        set scale [dict get $capacitance_scale $corner]
        regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text
        set output [open ${spef_stem}_$corner.spef w]
        puts -nonewline $output $text
        close $output
        if {[llength $corners] > 1} {
            read_spef -corner $corner ${spef_stem}_$corner.spef
        } else {
            read_spef ${spef_stem}_$corner.spef
        }
    }
}

# PORT BUFFERS
# buffer_ports leaves out the inputs under case analysis, and repair can hang loads back on a port
# net, so whatever port still meets logic directly gets a buffer by hand after each repair.
proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk_core clk_mac}} continue
        set direct 0
        foreach iterm [$net getITerms] {
            set buffered [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]
            if {[$bterm getIoType] eq "INPUT" ? !$buffered : ([$iterm isOutputSignal] && !$buffered)} { set direct 1 }
        }
        if {$direct} {
            insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name port_buffer
        }
    }
}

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
# buffer_ports leaves out the inputs under case analysis, repair can hang loads back on a port net,
# and a buffer that repair put on a port net may sit far from its pin, which then shows the wire in
# the views' pin capacitance. So after each repair, every port other than the clocks that does not
# meet one buffer within port_buffer_reach of its pin gets a buffer at the pin.
set port_buffer_master sg13g2_buf_2
set port_buffer_reach 25.0

proc port_buffer_near {bterm} {
    # 1 when the port's net meets one buffer alone (its only load, or its only driver and nothing
    # else) within the reach of the pin.
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { return 0 }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { return 0 }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pin [$bterm getBBox]
    set cell [$inst getBBox]
    set distance [expr {(abs(([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2.0) \
        + abs(([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2.0)) / $dbu}]
    return [expr {$distance <= $::port_buffer_reach}]
}

proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::port_buffer_master]
    set core [$block getCoreArea]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk_core clk_mac}} continue
        if {[port_buffer_near $bterm]} continue
        set index 0
        while {[$block findInst "pin_buffer$index"] ne "NULL"} { incr index }
        set buffer [odb::dbInst_create $block $master "pin_buffer$index"]
        set inner [odb::dbNet_create $block "pin_buffer${index}_net"]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm X] connect $net
        }
        set pin [$bterm getBBox]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
    }
    puts "port buffers: $added put at their pins"
}

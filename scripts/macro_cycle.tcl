# Clock to read data of every placed SRAM at the slow corner, late derate applied, on the routed block.
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set master $::env(CYCLE_MASTER)

proc listed {file} {
    set handle [open $file]
    set paths [split [string trim [read $handle]] "\n"]
    close $handle
    return $paths
}

# VIEWS
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [listed $kit/sram_lef.txt] { read_lef $lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [listed $kit/sram_lib_slow.txt] { read_liberty $lib }
read_def $::env(CYCLE_DEF)
read_spef $::env(CYCLE_SPEF)
source flow/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(CYCLE_SDC)
set_propagated_clock [all_clocks]

# ARRIVALS
# The late arrivals at the clock pin and at each read data pin, both from the rising edge, give the
# derated delay between them under the load and clock slew of the layout.
proc late_arrivals {pin} {
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split [string trim $text] "\n"] {
        if {[regexp {^\(clk_core \^\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> rise_early rise_late fall_early fall_late]} {
            foreach value [list $rise_late $fall_late] {
                if {$value ne "---"} { lappend found $value }
            }
        }
    }
    return $found
}

set result [open $::env(CYCLE_RESULT) w]
set count 0
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] ne $master} continue
    incr count
    set name [get_full_name $inst]
    set clock [late_arrivals [get_pins $name/A_CLK]]
    if {[llength $clock] != 1} {
        puts $result "unparsed $name/A_CLK: [llength $clock] late rising arrivals of clk_core"
        continue
    }
    foreach pin [get_pins $name/A_DOUT*] {
        set data [late_arrivals $pin]
        if {![llength $data]} {
            puts $result "unparsed [get_full_name $pin]: no arrival from clk_core"
            continue
        }
        foreach value $data {
            puts $result [format "delay %s %s %.4f" $name [get_full_name $pin] [expr {$value - [lindex $clock 0]}]]
        }
    }
}
puts $result "period [get_property [get_clocks clk_core] period]"
puts $result "macros $count"
close $result

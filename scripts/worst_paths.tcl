# Worst paths of one mode at one corner on the routed block, with its extracted parasitics.
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set out $::env(PATHS_OUT)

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
set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib} $corner]
read_liberty $platform/lib/$cells
foreach lib [listed $kit/sram_lib_$corner.txt] { read_liberty $lib }
read_def $::env(PATHS_DEF)
# The parasitics come first, since the SDC picks its reference pins by clock arrival.
read_spef $::env(PATHS_SPEF)
source flow/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# PATHS
set groups [list worst {}]
if {$mode eq "func"} {
    lappend groups demod_in [list -from [get_ports {demod_valid demod_data[*]}]] \
        erase_out [list -to [get_ports {erase_valid erase_data[*]}]] \
        mac_in [list -from [get_ports {mac_valid mac_data[*]}]] \
        mac_out [list -to [get_ports mac_ready]] \
        status_in [list -from [get_ports stat_ready]] \
        status_out [list -to [get_ports {stat_valid stat_data[*]}]]

    # one-cycle loops of the lanes, and the bank reads
    proc cells_of {pattern} {
        set cells [get_cells $pattern]
        if {![llength $cells]} { error "worst_paths: no cell matches $pattern" }
        return $cells
    }
    set context [cells_of {u_lane*.u_ctx.*}]
    set map_word [cells_of {u_lane*.u_map.word*}]
    lappend groups context_loop [list -from $context -to $context] \
        map_loop [list -from $map_word -to $map_word] \
        map_select [list -to [cells_of {u_lane*.u_map.far_word* u_lane*.u_map.near_match*}]] \
        bank_read [list -from [cells_of {u_lane*.u_map.u_bank*.u_macro}]]
}
set summary [open $out/${mode}_$corner.txt w]
foreach {name selection} $groups {
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "worst_paths: no $side path for $name in $mode at $corner"
        }
        set slack [[lindex $paths 0] slack]
        if {$slack eq "" || ![string is double $slack]} {
            error "worst_paths: no slack for $name in $mode at $corner"
        }
        puts $summary [format "%-12s %-5s %-4s %-3s %8.3f %s" $name $mode $corner $side [expr {$slack * 1e9}] \
            [get_full_name [[lindex $paths 0] pin]]]
        report_checks -path_delay $side {*}$selection -group_path_count 1 -format full -digits 3 \
            > $out/${mode}_${corner}_${name}_$side.rpt
    }
}
close $summary

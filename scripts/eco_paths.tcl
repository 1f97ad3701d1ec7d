set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set corner $::env(ECO_PATHS_CORNER)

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
read_def $::env(ECO_PATHS_DEF)
read_spef $::env(ECO_PATHS_SPEF)
source flow/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(ECO_PATHS_SDC)
set_propagated_clock [all_clocks]

# ENDPOINTS OF THE CHANGE
# The registers and gates that read the request decode and the what bits, by endpoint name.
set groups {
    what_entries {^u_reader\.g_entry\\?\[\d\\?\]\.what_entry_q\\?\[\d\\?\]\$\w+/D$}
    queue_count  {^u_reader\.count_q\\?\[\d\\?\]\$\w+/D$}
    dropped      {^u_reader\.dropped_q\\?\[\d\\?\]\$\w+/D$}
    entry_gates  {^u_reader\.g_entry\\?\[\d\\?\]\.u_gate\.u_cell/GATE$}
}
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -endpoint_path_count 1 -group_path_count 1000000 -unique_paths_to_endpoint]
    foreach {group pattern} $groups {
        set worst ""
        set names {}
        foreach path $ends {
            set name [get_full_name [$path pin]]
            if {![regexp $pattern $name]} continue
            dict set names $name 1
            set slack [expr {[$path slack] * 1e9}]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {![dict size $names]} { error "eco_paths: no endpoint of $group" }
        puts [format "eco_paths: %s %s %s %d endpoints worst %.3f ns" $corner $side $group [dict size $names] $worst]
    }
}

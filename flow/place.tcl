source flow/settings/floorplan.tcl
source flow/settings/place.tcl

set out $::env(FLOW_DIR)
read_db $out/2_pdn.odb
source flow/views.tcl
source flow/strict_sdc.tcl
read_sdc_strict $flow_sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# CONSTRAINT CHECKS
sta::with_output_to_variable unconstrained {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "place: check_setup found unconstrained or unclocked logic"
}
sta::with_output_to_variable missing { check_setup -verbose -no_input_delay }
foreach line [lrange [split [string trim $missing] "\n"] 1 end] {
    if {[string trim $line] ni $asynchronous_inputs} {
        puts $missing
        error "place: input [string trim $line] has no input delay"
    }
}

# MACRO CHECKS
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "place: macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        error "place: macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "place: macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "place: [llength $macros] macros fixed, inside the core, on grid and apart"

# SUPPLY CHECKS
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "place: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_repairs

# SCAN CHAINS
if {$stitch_chains} {
    source flow/stitch.tcl
}

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "place: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement

set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set outline [open $out/outline.txt]
set synthesized [dict create {*}[read $outline]]
close $outline
puts [format "place: core %.2f x %.2f um, ratio %.2f (target %.2f)" \
    $core_width $core_height [expr {$core_width / $core_height}] $core_ratio]
puts [format "place: utilization %.1f%% (cells %.0f + macros %.0f um2), %.1f%% at the floorplan from %.0f um2 synthesized" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_area $macro_area \
    [expr {100 * [dict get $synthesized utilization]}] [dict get $synthesized synthesized_area]]

set scan_masters [dict values $scan_twins]
foreach context $lane_contexts {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters && [string first $context [$inst getName]] >= 0} {
            incr count
        }
    }
    puts "place: $count flops in $context"
}

puts [format "place: setup WNS %.3f ns, TNS %.3f ns (slow corner)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
set endpoints [open $out/place_endpoints.rpt w]
foreach path [lrange [find_timing_paths -path_delay max -group_path_count $report_paths \
        -endpoint_path_count 1 -sort_by_slack] 0 [expr {$report_paths - 1}]] {
    set line [format "%8.3f  %s" [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
    puts $endpoints $line
    puts "place: endpoint $line"
}
close $endpoints
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -fields {slew cap fanout} > $out/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_drv.rpt

write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v

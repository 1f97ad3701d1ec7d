source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl

set out $::env(FLOW_DIR)
read_db $out/3_place.odb
source flow/views.tcl
source flow/strict_sdc.tcl
set ::clock_tree_built 0
read_sdc_strict $flow_sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

proc arrival {pin corner} {
    # Latest rising arrival of the clock at a pin, in ns.
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "cts: no clock arrival at [get_full_name $pin]" }
    return $late
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN OUTPUTS
# The chains end on flops, while scan_out must read 0 in functional operation, so each chain's last
# bit passes an AND with scan_mode ahead of its port buffer.
set scan_mode_net [$block findNet scan_mode]
for {set chain 0} {[set buffer [$block findInst "scan_out_buffer_$chain"]] ne "NULL"} {incr chain} {
    set last [[$buffer findITerm A] getNet]
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $last
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm X] connect $gated
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $gated
    $gate setLocation {*}[$buffer getLocation]
    $gate setPlacementStatus PLACED
}
puts "cts: $chain scan outputs gated by scan_mode"

# PORT BUFFERS
# Every port that switches gets a cell of its own.
buffer_ports -inputs -outputs
buffer_bare_ports
detailed_placement

# MACRO CLOCK PINS
# The SRAM clock pins leave the tree builder's sinks, and are hung on an earlier tap once the tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        dict lappend macro_clocks [[$iterm getNet] getName] $iterm
        $iterm disconnect
    }
}
puts "cts: [llength [concat {*}[dict values $macro_clocks]]] macro clock pins taken off [join [dict keys $macro_clocks] {, }]"

# CLOCK TREES
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -no_inverters \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# GATED BRANCHES
# The tree builder roots the branch behind every clock gate in the root buffer and sizes it like the
# free tree, although such a branch loads on under one edge in ten. Each buffer behind a gate is
# taken down to gated_branch_buffer, and the design repair below restores any slew or load limit.
set gated_master [$db findMaster $gated_branch_buffer]
regexp {_(\d+)$} $gated_branch_buffer -> gated_strength
set sized 0
set branches 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_slgcp_} [[$inst getMaster] getName]]} continue
    incr branches
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {![regexp {^sg13g2_buf_(\d+)$} [[$load getMaster] getName] -> strength]} continue
            if {$strength > $gated_strength} {
                $load swapMaster $gated_master
                incr sized
            }
            lappend queue [[$load findITerm X] getNet]
        }
    }
}
puts "cts: $sized buffers behind $branches clock gates sized down to $gated_branch_buffer"
set_propagated_clock [all_clocks]

# CONSTRAINTS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which is known only now.
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE BALANCE
# In shift mode the tester drives both clock ports from one source, so clk_mac gets a delay at its
# root that brings its mean arrival up to clk_core's. In functional mode the clocks are unrelated.
# A delay cell is too weak for the tree's root buffer, whose input then slewed 0.5 ns at the slow
# corner, so the root buffer gets a driver of its own and the delay cells go ahead of it.
set root [[[$block findBTerm $balance_clock] getNet] getName]
insert_buffer -buffer_cell $balance_driver -net $root -buffer_name ${balance_clock}_root_driver
estimate_parasitics -placement
set lag [expr {[mean_clock_arrival $balance_reference slow] - [mean_clock_arrival $balance_clock slow]}]
set added 0
foreach cell $balance_cells {
    set step ""
    while {$step eq "" || $lag > ($cell eq [lindex $balance_cells end] ? $step / 2 : $step)} {
        set before [mean_clock_arrival $balance_clock slow]
        insert_buffer -buffer_cell $cell -net $root -buffer_name ${balance_clock}_delay
        estimate_parasitics -placement
        set step [expr {[mean_clock_arrival $balance_clock slow] - $before}]
        set lag [expr {$lag - $step}]
        incr added
        if {$lag < $balance_tolerance} break
    }
    if {$lag < $balance_tolerance} break
}
puts [format "cts: a driver and %d cells at the root of %s, means %.3f and %.3f ns slow, %.3f and %.3f ns fast" $added \
    $balance_clock [mean_clock_arrival $balance_reference slow] [mean_clock_arrival $balance_clock slow] \
    [mean_clock_arrival $balance_reference fast] [mean_clock_arrival $balance_clock fast]]
repair_design
estimate_parasitics -placement

report_corners cts-tree $timing_corners

# SETUP REPAIR
# Pins keep their order and cones their logic, so the equivalence check can follow every change.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
estimate_parasitics -placement
foreach clock [dict keys $macro_clocks] {
    puts [format "cts: %s mean register arrival %.3f ns slow, %.3f ns fast after setup repair" $clock \
        [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

# EARLY TAPS
# Each macro takes its clock from the branch that serves the registers nearest its clock pins, at the
# level whose arrival lies nearest the target. The branch is walked from its leaf up to the root.
# The search passes through the clock gates but takes neither its registers nor its tap behind one,
# since a bank's clock must never stop with a gate.
proc tree_nets {root} {
    # Nets reached from the root through buffers and clock gates, each with the net that feeds it.
    # Nets behind a gate are listed in ::gated_nets, since a bank must never take its clock there.
    set parents [dict create [$root getName] ""]
    set ::gated_nets [dict create]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_buf_} $master]} {
                set next [[$inst findITerm X] getNet]
            } elseif {[regexp {^sg13g2_slgcp_} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set next [[$inst findITerm GCLK] getNet]
            } else {
                continue
            }
            if {$next eq "NULL" || [dict exists $parents [$next getName]]} continue
            dict set parents [$next getName] [$net getName]
            if {[regexp {^sg13g2_slgcp_} $master] || [dict exists $::gated_nets [$net getName]]} {
                dict set ::gated_nets [$next getName] 1
            }
            lappend queue $next
        }
    }
    return $parents
}

proc place_beside_driver {inst net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            $inst setLocation {*}[[$iterm getInst] getLocation]
            return
        }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    $inst setLocation [$box xMin] [expr {[$box yMin] - 10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set macro_buffer_master [$db findMaster $macro_clock_buffer]
dict for {clock iterms} $macro_clocks {
    set parents [tree_nets [$block findNet $clock]]
    set target [expr {[mean_clock_arrival $clock slow] - $macro_clock_lead}]
    puts [format "cts: %s macro clock target %.3f ns at the slow corner" $clock $target]

    set by_macro {}
    foreach iterm $iterms { dict lappend by_macro [[$iterm getInst] getName] $iterm }
    dict for {name pins} $by_macro {
        lassign [iterm_center [lindex $pins 0]] x y
        set leaf ""
        set nearest 0
        dict for {net_name parent} $parents {
            if {[dict exists $::gated_nets $net_name]} continue
            foreach iterm [[$block findNet $net_name] getITerms] {
                if {![$iterm isInputSignal] || [regexp {^sg13g2_(buf|slgcp)_} [[[$iterm getInst] getMaster] getName]]} continue
                lassign [iterm_center $iterm] sink_x sink_y
                set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
                if {$leaf eq "" || $distance < $nearest} { set leaf $net_name; set nearest $distance }
            }
        }
        if {$leaf eq ""} { error "cts: $clock reaches no register near $name" }

        # A feed buffer beside the tap drives the long wire, so the tap's own branch sees one pin more
        # and no wire. A second buffer beside the macro drives its two clock pins.
        set buffer [odb::dbInst_create $block $macro_buffer_master "${name}_clock_buffer"]
        set net [odb::dbNet_create $block "${name}_clock"]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        foreach iterm $pins { $iterm connect $net }
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set y [expr {[$inst getOrient] eq "MX" ? [$box yMax] + round(2 * $dbu) : [$box yMin] - round(6 * $dbu)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        set feed [odb::dbInst_create $block [$db findMaster $macro_feed_buffer] "${name}_clock_feed"]
        set feed_net [odb::dbNet_create $block "${name}_clock_long"]
        $feed_net setSigType CLOCK
        [$feed findITerm X] connect $feed_net
        [$buffer findITerm A] connect $feed_net
        $feed setPlacementStatus PLACED

        # From the leaf upward the arrival falls, so the walk ends once it passes the target.
        set kept ""
        for {set tap $leaf} {$tap ne ""} {set tap [dict get $parents $tap]} {
            set tap_net [$block findNet $tap]
            if {[llength [$tap_net getITerms]] >= $cts_cluster_size && $tap ne $leaf} continue
            place_beside_driver $feed $tap_net
            [$feed findITerm A] disconnect
            [$feed findITerm A] connect $tap_net
            estimate_parasitics -placement
            set measured [arrival [get_pins "$name/[lindex $macro_clock_pins 0]"] slow]
            if {$kept eq "" || abs($measured - $target) < abs([lindex $kept 1] - $target)} {
                set kept [list $tap $measured]
            }
            if {$measured < $target} break
        }
        set tap_net [$block findNet [lindex $kept 0]]
        place_beside_driver $feed $tap_net
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect $tap_net

        # A feed wire longer than macro_feed_reach gets repeaters spread evenly between the feed and
        # the macro's buffer, so that its slew stays that of a short wire.
        lassign [$feed getLocation] feed_x feed_y
        lassign [$buffer getLocation] buffer_x buffer_y
        set length [expr {double(abs($feed_x - $buffer_x) + abs($feed_y - $buffer_y)) / $dbu}]
        set repeaters [expr {max(0, int(ceil($length / $macro_feed_reach)) - 1)}]
        set driver_net $feed_net
        for {set index 1} {$index <= $repeaters} {incr index} {
            set fraction [expr {double($index) / ($repeaters + 1)}]
            set repeater [odb::dbInst_create $block [$db findMaster $macro_feed_repeater] "${name}_clock_repeater_$index"]
            set next_net [odb::dbNet_create $block "${name}_clock_long_$index"]
            $next_net setSigType CLOCK
            [$buffer findITerm A] disconnect
            [$repeater findITerm A] connect $driver_net
            [$repeater findITerm X] connect $next_net
            [$buffer findITerm A] connect $next_net
            $repeater setLocation [expr {round($feed_x + $fraction * ($buffer_x - $feed_x))}] \
                [expr {round($feed_y + $fraction * ($buffer_y - $feed_y))}]
            $repeater setPlacementStatus PLACED
            set driver_net $next_net
        }
        if {$repeaters} {
            estimate_parasitics -placement
            set kept [list [lindex $kept 0] [arrival [get_pins "$name/[lindex $macro_clock_pins 0]"] slow]]
        }
        puts [format "cts: %s feed wire %.0f um, %d repeaters" $name $length $repeaters]

        # The buffer's size trims what the level left.
        set size [$buffer getMaster]
        foreach master $macro_clock_buffer_sizes {
            $buffer swapMaster [$db findMaster $master]
            estimate_parasitics -placement
            set measured [arrival [get_pins "$name/[lindex $macro_clock_pins 0]"] slow]
            if {abs($measured - $target) < abs([lindex $kept 1] - $target)} {
                set kept [list [lindex $kept 0] $measured]
                set size [$buffer getMaster]
            }
        }
        $buffer swapMaster $size
        puts [format "cts: %s hangs on %s through %s at %.3f ns" $name [lindex $kept 0] [$size getName] [lindex $kept 1]]
        if {abs([lindex $kept 1] - $target) > $macro_clock_tolerance} {
            puts [format "cts: %s misses the target by %.3f ns" $name [expr {[lindex $kept 1] - $target}]]
        }
    }
}

detailed_placement
estimate_parasitics -placement

# HOLD REPAIR
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
buffer_bare_ports
detailed_placement
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "cts: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

# REPORTS
estimate_parasitics -placement
report_corners cts $timing_corners
foreach clock [dict keys $macro_clocks] {
    puts [format "cts: %s mean register arrival %.3f ns slow, %.3f ns fast after repair" $clock \
        [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
puts [format "cts: worst hold at a macro input %.3f ns" [report_macro_hold $out/cts_macro_hold.rpt $timing_corners]]
report_clock_skew > $out/cts_skew.rpt
set report [open $out/cts_macro_clocks.rpt w]
dict for {clock iterms} $macro_clocks {
    foreach corner $timing_corners {
        set mean [mean_clock_arrival $clock $corner]
        foreach iterm $iterms {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set at [arrival [get_pins $pin] $corner]
            puts $report [format "%-44s %-5s arrival %.3f ns, lead %.3f ns on the mean %.3f ns" \
                $pin $corner $at [expr {$mean - $at}] $mean]
        }
    }
}
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} > $out/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} > $out/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/cts_drv.rpt

write_db $out/4_cts.odb
write_def $out/4_cts.def
write_verilog $out/4_cts.v

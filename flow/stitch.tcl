# TRACING
proc clock_root {net} {
    # Walks back from a clock pin through buffers and clock gates to a port.
    set seen {}
    while {$net ne "NULL" && [$net getName] ni $seen} {
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            if {[set iterm [$inst findITerm $pin]] ne "NULL"} { set input $iterm; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc data_source {net} {
    # The cell behind a net, looking through buffers and inverters.
    set seen {}
    while {$net ne "NULL" && [$net getName] ni $seen} {
        lappend seen [$net getName]
        if {[llength [$net getBTerms]]} { return "" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc serpentine {flops band} {
    # Orders flops along rows of the given height, west to east and back.
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_master [dict values $scan_twins]

# FLOPS BY CLOCK
set by_clock [dict create clk_mac {} clk_core {}]
set domain {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_master} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $by_clock $root]} {
        error "stitch: [$inst getName] is clocked from '$root'"
    }
    dict lappend by_clock $root $inst
    dict set domain [$inst getName] $root
}

# A synchronizer's first stage reads a flop of the other clock. The first stage of a reset
# synchronizer reads a constant, so the wrappers' name for their first stage finds those too.
set first_stages {}
foreach inst [concat [dict get $by_clock clk_mac] [dict get $by_clock clk_core]] {
    set source [data_source [[$inst findITerm D] getNet]]
    if {$source ne "" && [dict exists $domain [$source getName]] &&
        [dict get $domain [$source getName]] ne [dict get $domain [$inst getName]]} {
        lappend first_stages [$inst getName]
    } elseif {[string match "*.stage1_q*" [$inst getName]]} {
        lappend first_stages [$inst getName]
    }
}

# ORDER
# The clk_mac flops come first and the clk_core flops after them, so a chain changes clock at most
# once, from clk_mac to clk_core, where a lock-up latch holds the data for the later edge.
set band [expr {round($chain_band * $dbu)}]
set mac_order [serpentine [dict get $by_clock clk_mac] $band]
# The last clk_mac flop drives the lock-up latch, whose data input no case analysis blocks, so it may
# not be a synchronizer's first stage either: such a flop trades places inward.
for {set end [expr {[llength $mac_order] - 1}]} {$end > 0} {incr end -1} {
    if {[[lindex $mac_order end] getName] ni $first_stages} break
    set mac_order [linsert [lrange $mac_order 0 end-1] $end-1 [lindex $mac_order end]]
}
set order [concat $mac_order [serpentine [dict get $by_clock clk_core] $band]]
set total [llength $order]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $scan_chain_count}]
    set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
    set members [lrange $order $first $last]
    # No chain may end on a synchronizer's first stage, so such an end trades places inward.
    for {set end [expr {[llength $members] - 1}]} {$end > 0} {incr end -1} {
        if {[[lindex $members end] getName] ni $first_stages} break
        set members [linsert [lrange $members 0 end-1] $end-1 [lindex $members end]]
    }
    if {[[lindex $members end] getName] in $first_stages} {
        error "stitch: chain $chain can only end on a synchronizer's first stage"
    }
    lappend chains $members
}

# WIRING
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set buffer_master [$db findMaster sg13g2_buf_2]
set latches 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_in [$block findNet "scan_in\[$chain\]"]
    set scan_out [$block findNet "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "stitch: no scan port for chain $chain" }

    set previous ""
    foreach inst [lindex $chains $chain] {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        if {$previous eq ""} {
            $scan_data connect $scan_in
        } elseif {[dict get $domain [$previous getName]] ne [dict get $domain [$inst getName]]} {
            set name "scan_lockup_$chain"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_high"]
            set latch_net [odb::dbNet_create $block "${name}_q"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect [[$previous findITerm Q] getNet]
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            $scan_data connect $latch_net
            lassign [$previous getLocation] x y
            foreach cell [list $latch $tie] { $cell setLocation $x $y; $cell setPlacementStatus PLACED }
            incr latches
        } else {
            $scan_data connect [[$previous findITerm Q] getNet]
        }
        set previous $inst
    }

    # The RTL ties each scan output, so the tie is cut off and a buffer drives the port instead.
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect [[$previous findITerm Q] getNet]
    [$buffer findITerm X] connect $scan_out
    lassign [$previous getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Ties left without a load are removed.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
            odb::dbInst_destroy $inst
        }
        break
    }
}

# SCAN-CHAIN DESCRIPTION
# An ordered SCANDEF of the chains as stitched, for the hand-off and the shift simulation.
set scandef [open $out/scan_chains.scandef w]
puts $scandef "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;\n"
puts $scandef "SCANCHAINS $scan_chain_count ;"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    puts $scandef "- chain$chain\n  + START PIN scan_in\[$chain\]"
    puts $scandef "  + ORDERED"
    foreach inst [lindex $chains $chain] {
        puts $scandef "    [$inst getName] ( IN SCD ) ( OUT Q )"
    }
    puts $scandef "  + STOP PIN scan_out\[$chain\] ;"
}
puts $scandef "END SCANCHAINS\n\nEND DESIGN"
close $scandef

set lengths [lmap members $chains { llength $members }]
puts "stitch: $scan_chain_count chains of [join $lengths {, }] flops, $latches lock-up latches"

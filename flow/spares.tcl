source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
source flow/settings/spares.tcl
source $::env(ROUTER_HOOKS)

set out $::env(FLOW_DIR)
read_db $out/5_2_eco.odb
source flow/views.tcl
source flow/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}_*" [$inst getName]]} {
        error "spares: the routed database already holds [$inst getName]"
    }
}

# BAND
# The band is the stack of rows that span the whole core; the macro rows' halos cut every other row.
set core [$block getCoreArea]
set band_y0 ""
set band_y1 ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] != [$core xMin] || [$box xMax] != [$core xMax]} continue
    if {$band_y0 eq "" || [$box yMin] < $band_y0} { set band_y0 [$box yMin] }
    if {$band_y1 eq "" || [$box yMax] > $band_y1} { set band_y1 [$box yMax] }
}
if {$band_y0 eq ""} { error "spares: no row spans the core" }

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}
set south {}
set north {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] <= $band_y0} { lappend south $box } elseif {[$box yMin] >= $band_y1} { lappend north $box } else {
        error "spares: macro [$inst getName] reaches into the band"
    }
}
set south_top [tcl::mathfunc::max {*}[lmap box $south {$box yMax}]]
set north_bottom [tcl::mathfunc::min {*}[lmap box $north {$box yMin}]]
puts [format "spares: band %.2f x %.2f um from y %.2f to %.2f; %d macros south, %d north, halos %.2f and %.2f um" \
    [um [expr {[$core xMax] - [$core xMin]}]] [um [expr {$band_y1 - $band_y0}]] [um $band_y0] [um $band_y1] \
    [llength $south] [llength $north] [um [expr {$band_y0 - $south_top}]] [um [expr {$north_bottom - $band_y1}]]]

# The north pin gap is the widest space between neighbouring north macros.
set north [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $north]
set gap_x0 ""
for {set index 1} {$index < [llength $north]} {incr index} {
    set left [[lindex $north [expr {$index - 1}]] xMax]
    set right [[lindex $north $index] xMin]
    if {$gap_x0 eq "" || $right - $left > $gap_x1 - $gap_x0} { set gap_x0 $left; set gap_x1 $right }
}

# KEEP-OUTS
# Pin buffers: the one cell on a port's net within port_buffer_reach of its pin.
set keepout {}
set pin_buffers 0
set gap_buffer_y ""
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    if {![port_buffer_near $bterm]} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    lappend keepout [list $inst "pin buffer"]
    incr pin_buffers
    set box [$inst getBBox]
    if {[$box xMin] >= $gap_x0 && [$box xMax] <= $gap_x1 && [$box yMin] >= $north_bottom} {
        if {$gap_buffer_y eq "" || [$box yMin] < $gap_buffer_y} { set gap_buffer_y [$box yMin] }
    }
}
if {$gap_buffer_y eq ""} { error "spares: no pin buffer in the north pin gap" }

# Bank clock feeds: from each macro's clock pins back through single-load buffers to the tap.
set feed_cells 0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        while {1} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} break
            if {[lsearch -exact [lmap entry $keepout {lindex $entry 0}] $driver] < 0} {
                lappend keepout [list $driver "bank clock feed"]
                incr feed_cells
            }
            set net [[$driver findITerm A] getNet]
            set loads 0
            foreach other [$net getITerms] { if {[$other isInputSignal]} { incr loads } }
            if {$loads != 1} break
        }
    }
}
puts "spares: keep-outs: $pin_buffers pin buffers, $feed_cells bank clock feed cells"

proc keepout_distance {x y} {
    # Manhattan distance in um from a point to the nearest keep-out cell's box.
    set nearest ""
    foreach entry $::keepout {
        set box [[lindex $entry 0] getBBox]
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        set distance [um [expr {$dx + $dy}]]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    return $nearest
}

# GRID
set x0 [expr {[$core xMin] + [dbu $spare_inset_x]}]
set x1 [expr {[$core xMax] - [dbu $spare_inset_x]}]
set y0 [expr {$band_y0 + [dbu $spare_inset_y]}]
set y1 [expr {$band_y1 - [dbu $spare_inset_y]}]
set row_count [expr {int(ceil([um [expr {$y1 - $y0}]] / $spare_row_pitch)) + 1}]
set column_count [expr {int(ceil([um [expr {$x1 - $x0}]] / $spare_column_pitch))}]
set row_pitch [expr {double($y1 - $y0) / ($row_count - 1)}]
set column_pitch [expr {double($x1 - $x0) / $column_count}]
puts [format "spares: %d rows %.2f um apart, columns %.2f um apart" $row_count [um $row_pitch] [um $column_pitch]]

# Even rows are shifted by half a column, so that the bottom row meets the south pin gap at the middle
# of the core, and they get a cluster at each end as well, which the band's edges need.
set sites {}
for {set row 0} {$row < $row_count} {incr row} {
    set y [expr {round($y0 + $row * $row_pitch)}]
    if {$row % 2 == 0} {
        set xs [list $x0]
        for {set column 0} {$column < $column_count} {incr column} {
            lappend xs [expr {round($x0 + ($column + 0.5) * $column_pitch)}]
        }
        lappend xs $x1
    } else {
        set xs {}
        for {set column 0} {$column <= $column_count} {incr column} {
            lappend xs [expr {round($x0 + $column * $column_pitch)}]
        }
    }
    set column 0
    foreach x $xs {
        lappend sites [list $row $column $x $y]
        incr column
    }
}
# The pin gap's cluster: halfway between the band and the lowest pin buffer in the gap.
lappend sites [list $row_count 0 [expr {($gap_x0 + $gap_x1) / 2}] [expr {($band_y1 + $gap_buffer_y) / 2}]]

set placed_sites {}
foreach site $sites {
    lassign $site row column x y
    set moved 0
    for {set step 0} {[keepout_distance [expr {$x + $moved}] $y] < $spare_keepout} {incr step} {
        if {$step > 40} { error "spares: no place clear of the keep-outs near r${row}_c${column}" }
        set moved [expr {(($step + 2) / 2) * ($step % 2 ? -1 : 1) * [dbu $spare_keepout_step]}]
    }
    if {$moved} {
        puts [format "spares: r%d_c%d moved %.0f um along its row, clear of a keep-out" $row $column [um $moved]]
    }
    lappend placed_sites [list $row $column [expr {$x + $moved}] $y]
}

# FREE SITES
# The free stretches of each row, between the cells that the routed database holds.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set stretches {}
    set start [$box xMin]
    if {[dict exists $taken [$box yMin]]} {
        foreach span [lsort -integer -index 0 [dict get $taken [$box yMin]]] {
            lassign $span from to
            if {$to <= [$box xMin] || $from >= [$box xMax]} continue
            if {$from > $start} { lappend stretches [list $start $from] }
            set start [expr {max($start, $to)}]
        }
    }
    if {$start < [$box xMax]} { lappend stretches [list $start [$box xMax]] }
    lappend rows [list [$box yMin] [$box xMin] [$row getOrient] $stretches]
}

proc place_in_row {inst cx cy} {
    # Puts a cell at the free place nearest to a point (Manhattan, from the cell's centre), on the site
    # grid of its row, and takes that place out of the row's free stretches.
    global rows site_width row_height spare_search
    set width [[$inst getMaster] getWidth]
    set best ""
    set index 0
    foreach row $rows {
        lassign $row y origin orient stretches
        set dy [expr {abs($y + $row_height / 2 - $cy)}]
        if {$dy > [dbu $spare_search]} { incr index; continue }
        set part 0
        foreach stretch $stretches {
            lassign $stretch from to
            set first [expr {$origin + (($from - $origin + $site_width - 1) / $site_width) * $site_width}]
            set last [expr {$origin + (($to - $width - $origin) / $site_width) * $site_width}]
            if {$last >= $first} {
                set want [expr {$origin + round(double($cx - $width / 2 - $origin) / $site_width) * $site_width}]
                set x [expr {min(max($want, $first), $last)}]
                set cost [expr {abs($x + $width / 2 - $cx) + $dy}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $part $x $y $orient] }
            }
            incr part
        }
        incr index
    }
    if {$best eq ""} { error "spares: no free place for [$inst getName] within $spare_search um of its grid point" }
    lassign $best cost index part x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set row [lindex $rows $index]
    lassign [lindex $row 3 $part] from to
    set pieces {}
    if {$x > $from} { lappend pieces [list $from $x] }
    if {$x + $width < $to} { lappend pieces [list [expr {$x + $width}] $to] }
    lset rows $index 3 [lreplace [lindex $row 3] $part $part {*}$pieces]
}

proc center {box} { return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] }

# CELLS
# Widest first, each cell of a cluster takes the free place nearest its grid point; no other cell moves.
set tie_master [$db findMaster $spare_tie_cell]
global_route -start_incremental
set clusters {}
foreach site $placed_sites {
    lassign $site row column x y
    set stem "${spare_prefix}_r${row}_c${column}"
    set spares {}
    set numbers {}
    foreach {cell short count} $spare_mix {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "spares: no cell $cell" }
        for {set index 0} {$index < $count} {incr index} {
            set number [expr {[dict exists $numbers $short] ? [dict get $numbers $short] : 0}]
            dict set numbers $short [expr {$number + 1}]
            lappend spares [odb::dbInst_create $block $master "${stem}_${short}${number}"]
        }
    }
    set inputs 0
    foreach inst $spares {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { incr inputs }
        }
    }
    set ties {}
    for {set index 0} {$index < ($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
        lappend ties [odb::dbInst_create $block $tie_master "${stem}_${spare_tie_name}${index}"]
    }
    set order [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} \
        [concat $spares $ties]]
    foreach inst $order { place_in_row $inst $x $y }
    lappend clusters [list $stem $spares $ties]
}
check_placement -verbose
set closest ""
foreach cluster $clusters {
    foreach inst [concat [lindex $cluster 1] [lindex $cluster 2]] {
        lassign [center [$inst getBBox]] cx cy
        set distance [keepout_distance $cx $cy]
        if {$closest eq "" || $distance < $closest} { set closest $distance }
    }
}
puts [format "spares: nearest spare to a keep-out cell %.1f um" $closest]

# TIES
# Each cluster's inputs, in order along the row and up, go eight at a time to the nearest free tie.
set spare_cells 0
set tie_cells 0
set tie_nets 0
set far 0.0
foreach cluster $clusters {
    lassign $cluster stem spares ties
    set pins {}
    foreach inst $spares {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [center [$inst getBBox]] px py
            lappend pins [list $iterm $px $py]
        }
    }
    set pins [lsort -command {apply {{a b} {
        set dy [expr {[lindex $a 2] - [lindex $b 2]}]
        if {$dy} { return $dy }
        return [expr {[lindex $a 1] - [lindex $b 1]}]
    }}} $pins]
    set free $ties
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
        set group [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]]
        set gx [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
        set gy [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
        set best ""
        foreach tie $free {
            lassign [center [$tie getBBox]] tx ty
            set distance [expr {abs($tx - $gx) + abs($ty - $gy)}]
            if {$best eq "" || $distance < $nearest} { set best $tie; set nearest $distance }
        }
        set free [lsearch -all -inline -not -exact $free $best]
        set net [odb::dbNet_create $block "[$best getName]_net"]
        [$best findITerm L_LO] connect $net
        foreach pin $group { [lindex $pin 0] connect $net }
        $net setDoNotTouch 1
        incr tie_nets
    }
    if {[llength $free]} { error "spares: $stem has [llength $free] ties left over" }

    # The cluster's spread: the farthest of its cells from its grid point's box centre.
    set xs {}
    set ys {}
    foreach inst [concat $spares $ties] {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        $inst setDoNotTouch 1
    }
    set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span > $far} { set far $span }
    incr spare_cells [llength $spares]
    incr tie_cells [llength $ties]
}
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "spares: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set area 0
foreach cluster $clusters {
    foreach inst [concat [lindex $cluster 1] [lindex $cluster 2]] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
# COVERAGE
set centres {}
foreach cluster $clusters {
    set xs {}
    set ys {}
    foreach inst [concat [lindex $cluster 1] [lindex $cluster 2]] {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
set worst 0
set worst_cell ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [string match "${spare_prefix}_*" [$inst getName]]} continue
    lassign [center [$inst getBBox]] cx cy
    set nearest ""
    foreach centre $centres {
        set distance [expr {abs($cx - [lindex $centre 0]) + abs($cy - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} { set worst $nearest; set worst_cell [$inst getName] }
}
puts [format "spares: farthest cell from a cluster %.1f um (%s), reach %.0f um" [um $worst] $worst_cell $spare_reach]

puts [format "spares: %d clusters, %d spares and %d ties (%d cells, %.1f um2), %d tie nets; widest cluster %.1f um across" \
    [llength $clusters] $spare_cells $tie_cells [expr {$spare_cells + $tie_cells}] $area $tie_nets $far]

# ROUTING
# Only the tie nets are new. The router may still move a neighbour's wire where a spare now sits.
global_route -end_incremental
detailed_route -output_drc $out/spares_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
set handle [open $out/spares_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set faults [wiring_faults]

# WIRING FAULTS
# A small ring of wire that the router closes on Metal1 is taken out with its net's wire, and the net
# is routed again, as in the routed repair. A ring forms where a spare has several inputs side by side
# on one tie net, and the router closes the same ring again, so every second such input first trades
# places with a lone input of another tie net of the cluster, which keeps every tie at its fanout.
proc tie_inputs {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

for {set round 1} {$faults && $round <= $spare_reroute_rounds} {incr round} {
    set fault_nets [wiring_fault_nets]
    puts "spares: round $round, $faults wiring faults on [join $fault_nets {, }]"
    global_route -start_incremental
    set touched {}
    foreach name $fault_nets {
        set net [$block findNet $name]
        lappend touched $net
        if {![regexp {^(.*)_[^_]+_net$} $name -> stem]} { error "spares: $name is not a tie net" }
        set others [lmap other [$block getNets] {
            set other_name [$other getName]
            if {$other eq $net || ![string match "${stem}_${spare_tie_name}*_net" $other_name]} continue
            set other
        }]
        set by_inst [dict create]
        foreach iterm [tie_inputs $net] { dict lappend by_inst [[$iterm getInst] getName] $iterm }
        dict for {inst_name iterms} $by_inst {
            if {[llength $iterms] < 2} continue
            foreach iterm [lmap {kept moved} $iterms {set moved}] {
                if {$iterm eq ""} continue
                set partner ""
                foreach other $others {
                    set counts [dict create]
                    foreach load [tie_inputs $other] { dict incr counts [[$load getInst] getName] }
                    foreach load [tie_inputs $other] {
                        set load_inst [[$load getInst] getName]
                        if {$load_inst eq $inst_name || [dict get $counts $load_inst] > 1 || [dict exists $by_inst $load_inst]} continue
                        set partner [list $load $other]
                        break
                    }
                    if {$partner ne ""} break
                }
                if {$partner eq ""} {
                    puts "spares: no lone input in the other tie nets of $stem to trade with $inst_name"
                    continue
                }
                lassign $partner load other
                # Spares and tie nets are kept from the repairs, so the trade lifts that for a moment.
                set guarded [list [$iterm getInst] [$load getInst] $net $other]
                foreach object $guarded { $object setDoNotTouch 0 }
                $iterm disconnect
                $load disconnect
                $iterm connect $other
                $load connect $net
                foreach object $guarded { $object setDoNotTouch 1 }
                lappend touched $other
                puts "spares: $inst_name/[[$iterm getMTerm] getName] traded with [[$load getInst] getName]/[[$load getMTerm] getName] of [$other getName]"
            }
        }
    }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/spares_drc.rpt -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer $route_top_layer -verbose 1
    set handle [open $out/spares_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    set faults [wiring_faults]
}
set antennas [check_antennas -report_file $out/spares_antennas.rpt]
puts "spares: $markers router violations, $faults wiring faults, $antennas antenna violations"
if {$markers || $faults || $antennas} {
    sta::with_output_to_variable report { check_wiring -verbose }
    puts $report
    write_db $out/5_3_spares_failed.odb
    error "spares: the tie nets did not route clean"
}

write_db $out/5_3_spares.odb
write_def $out/5_3_spares.def

# TIMING
read_extraction $out/5_3_spares $timing_corners
report_corners spares $timing_corners

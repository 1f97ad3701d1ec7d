source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
source flow/settings/spares.tcl
source flow/settings/eco2.tcl
source $::env(ROUTER_HOOKS)

set start $::env(ECO_BASE_FLOW_DIR)
set out $::env(FLOW_DIR)
read_db $start/6_final.odb
source flow/views.tcl
source flow/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc plain {name} { string map {\\ ""} $name }
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# NAMES
set inst_by_name [dict create]
foreach inst [$block getInsts] { dict set inst_by_name [plain [$inst getName]] $inst }
set net_by_name [dict create]
foreach net [$block getNets] { dict set net_by_name [plain [$net getName]] $net }

proc find_inst {name} {
    if {![dict exists $::inst_by_name $name]} { error "eco2: no instance $name in the database" }
    dict get $::inst_by_name $name
}

proc find_net {name} {
    if {![dict exists $::net_by_name $name]} { error "eco2: no net $name in the database" }
    dict get $::net_by_name $name
}

proc new_net {name} {
    if {[dict exists $::net_by_name $name]} { return [dict get $::net_by_name $name] }
    set net [odb::dbNet_create $::block $name]
    dict set ::net_by_name $name $net
    return $net
}

# PLACEMENT BEFORE
proc placement_key {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set placed [dict create]
foreach inst [$block getInsts] { dict set placed [$inst getName] [placement_key $inst] }
puts "eco2: [dict size $placed] cells in release 1.5's final database"

# PLAN
set handle [open $::env(ECO_PLAN)]
set plan_lines [split [read $handle] "\n"]
close $handle
set moves {}
set groups [dict create]
foreach line $plan_lines {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
        pin {
            if {[llength $fields] != 6} { error "eco2: plan line not understood: $line" }
            lappend moves [lrange $fields 1 4]
        }
        cell {
            if {[llength $fields] != 6} { error "eco2: plan line not understood: $line" }
            lassign $fields - group net cell pins note
            set inputs {}
            foreach pair [split $pins " "] {
                if {![regexp {^(\w+)=(\S+)$} $pair -> pin source]} { error "eco2: plan pin not understood: $pair" }
                lappend inputs $pin $source
            }
            dict lappend groups $group [list $net $cell $inputs $note]
        }
        default { error "eco2: plan line not understood: $line" }
    }
}
set new_nets {}
dict for {group cells} $groups {
    foreach cell $cells { lappend new_nets [lindex $cell 0] }
}
puts "eco2: plan of [llength $moves] pin moves and [llength $new_nets] spare cells in [dict size $groups] groups"

# The plan's pins must be as it found them in release 1.5's netlist.
foreach move $moves {
    lassign $move inst_name pin from to
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco2: $inst_name has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL" || [plain [$net getName]] ne $from} { error "eco2: $inst_name/$pin is not on $from" }
    if {$to ni $new_nets} { find_net $to }
}

# SPARES
proc tie_driven {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::spare_tie_cell} { return 1 }
    }
    return 0
}

proc unused_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal] && ![tie_driven [$iterm getNet]]} { return 0 }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

set cluster_spares [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![regexp "^(${spare_prefix}_r\\d+_c\\d+)_(\[a-z\]+)\\d+\$" $name -> stem short]} continue
    if {$short eq $spare_tie_name || ![unused_spare $inst]} continue
    dict lappend cluster_spares $stem $inst
}
set cluster_centres [dict create]
dict for {stem spares} $cluster_spares {
    set xs [lmap inst $spares {lindex [centre $inst] 0}]
    set ys [lmap inst $spares {lindex [centre $inst] 1}]
    dict set cluster_centres $stem [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
puts "eco2: [dict size $cluster_spares] clusters with unused spares"

# A group's pins: the drivers of the nets it reads and the loads that move onto its nets.
proc group_points {group} {
    set points {}
    set outputs [lmap cell [dict get $::groups $group] {lindex $cell 0}]
    foreach cell [dict get $::groups $group] {
        foreach {pin source} [lindex $cell 2] {
            if {$source in $outputs} continue
            foreach iterm [[find_net $source] getITerms] {
                if {[$iterm isOutputSignal]} { lappend points [centre [$iterm getInst]] }
            }
        }
    }
    foreach move $::moves {
        if {[lindex $move 3] in $outputs} { lappend points [centre [find_inst [lindex $move 0]]] }
    }
    return $points
}

proc cluster_reach {stem points} {
    lassign [dict get $::cluster_centres $stem] cx cy
    set total 0
    set farthest 0
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
        incr total $distance
        set farthest [expr {max($farthest, $distance)}]
    }
    list $total $farthest
}

proc kinds_left {stem taken} {
    set left [dict create]
    foreach inst [dict get $::cluster_spares $stem] {
        if {$inst in $taken} continue
        dict incr left [[$inst getMaster] getName]
    }
    return $left
}

# Groups go to clusters one by one, the most pins first; rejected holds the group and cluster pairs
# whose paths failed.
proc choose_clusters {rejected} {
    set taken {}
    set serving {}
    set choice [dict create]
    foreach group [dict keys $::groups] {
        set needs [dict create]
        foreach cell [dict get $::groups $group] { dict incr needs [lindex $cell 1] }
        set points [group_points $group]
        set ranked {}
        dict for {stem spares} $::cluster_spares {
            if {[list $group $stem] in $rejected} continue
            set left [kinds_left $stem $taken]
            set enough 1
            dict for {kind count} $needs {
                if {![dict exists $left $kind] || [dict get $left $kind] <= $count} { set enough 0 }
            }
            if {!$enough} continue
            lappend ranked [list $stem {*}[cluster_reach $stem $points]]
        }
        set ranked [lsort -integer -index 1 $ranked]
        set free [lsearch -all -inline -not -regexp $ranked "^([join [concat $serving __none__] |]) "]
        if {[llength $free] && [um [lindex $free 0 2]] <= $::eco2_spread_reach} {
            set best [lindex $free 0]
        } elseif {[llength $ranked]} {
            set best [lindex $ranked 0]
        } else {
            error "eco2: no cluster can give group $group its spares without losing the last of a kind"
        }
        set stem [lindex $best 0]
        lappend serving $stem
        set cells {}
        foreach cell [dict get $::groups $group] {
            set kind [lindex $cell 1]
            set spare ""
            foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                    [dict get $::cluster_spares $stem]] {
                if {$inst ni $taken && [[$inst getMaster] getName] eq $kind} { set spare $inst; break }
            }
            lappend taken $spare
            lappend cells [list $spare {*}$cell]
        }
        dict set choice $group [list $stem [um [lindex $best 2]] $cells]
    }
    return $choice
}

# EDITS
# Every connection changed is logged, so that a rejected choice can be taken back.
set edits {}
set touched [dict create]
proc connect_pin {iterm net} {
    set old [$iterm getNet]
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_keep
        dict set ::touched [$old getName] $old
    }
    $iterm connect $net
    $inst setDoNotTouch $keep
    dict set ::touched [$net getName] $net
    lappend ::edits [list $iterm $old]
}

proc undo_edits {} {
    foreach edit [lreverse $::edits] {
        lassign $edit iterm old
        set inst [$iterm getInst]
        set keep [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        if {$old ne "NULL"} {
            set old_keep [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm connect $old
            $old setDoNotTouch $old_keep
        }
        $inst setDoNotTouch $keep
    }
    set ::edits {}
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco2: [$inst getName] has no output"
}

proc apply_plan {choice} {
    dict for {group chosen} $choice {
        foreach cell [lindex $chosen 2] {
            lassign $cell spare net_name kind inputs note
            connect_pin [output_iterm $spare] [new_net $net_name]
        }
    }
    dict for {group chosen} $choice {
        foreach cell [lindex $chosen 2] {
            lassign $cell spare net_name kind inputs note
            foreach {pin source} $inputs {
                set iterm [$spare findITerm $pin]
                if {$iterm eq "NULL"} { error "eco2: $kind has no pin $pin" }
                connect_pin $iterm [find_net $source]
            }
        }
    }
    foreach move $::moves {
        lassign $move inst_name pin from to
        connect_pin [[find_inst $inst_name] findITerm $pin] [find_net $to]
    }
}

# CHANGED PATHS
# Each new net, each net that gains a pin, and each moved pin of a plain name is timed through at
# every corner. A register's moved pin is reached through its new net.
proc changed_points {} {
    set points {}
    foreach name $::new_nets { lappend points [list net $name] }
    foreach move $::moves {
        set to [lindex $move 3]
        if {$to ni $::new_nets && [list net $to] ni $points} { lappend points [list net $to] }
        if {[regexp {^\w+$} [lindex $move 0]]} { lappend points [list pin [lindex $move 0]/[lindex $move 1]] }
    }
    return $points
}

proc point_slack {point corner side} {
    lassign $point kind name
    if {$kind eq "net"} {
        set through [get_nets $name]
    } else {
        set through [get_pins $name]
    }
    set paths [find_timing_paths -through $through -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "eco2: no timed path through $name at the $corner corner" }
    expr {[[lindex $paths 0] slack] * 1e9}
}

proc report_changed {stage file} {
    set handle [open $file w]
    puts $handle [format "%-56s %-6s %10s %10s" point corner "setup(ns)" "hold(ns)"]
    set worst_setup 1e9
    set worst_hold 1e9
    set failing {}
    foreach point [changed_points] {
        foreach corner $::timing_corners {
            set setup [point_slack $point $corner max]
            set hold [point_slack $point $corner min]
            puts $handle [format "%-56s %-6s %10.3f %10.3f" [lindex $point 1] $corner $setup $hold]
            set worst_setup [expr {min($worst_setup, $setup)}]
            set worst_hold [expr {min($worst_hold, $hold)}]
            if {$setup < $::eco2_least_setup || $hold < $::eco2_least_hold} { lappend failing [lindex $point 1] }
        }
    }
    close $handle
    puts [format "eco2: %s changed paths worst setup %.3f ns, worst hold %.3f ns" $stage $worst_setup $worst_hold]
    return [lsort -unique $failing]
}

proc groups_of {names choice} {
    set found {}
    dict for {group chosen} $choice {
        set nets [lmap cell [lindex $chosen 2] {lindex $cell 1}]
        foreach name $names {
            if {$name in $nets} { lappend found $group }
            foreach move $::moves {
                if {$name in [list [lindex $move 3] "[lindex $move 0]/[lindex $move 1]"] && [lindex $move 3] in $nets} {
                    lappend found $group
                }
            }
        }
    }
    lsort -unique $found
}

# CHOICE AND TIMING ON THE GLOBAL ROUTES
set rejected {}
set timed 0
for {set attempt 1} {$attempt <= $eco2_attempts} {incr attempt} {
    set choice [choose_clusters $rejected]
    dict for {group chosen} $choice {
        puts [format "eco2: attempt %d, group %s takes cluster %s, farthest pin %.1f um" \
            $attempt $group [lindex $chosen 0] [lindex $chosen 1]]
    }
    global_route -start_incremental
    apply_plan $choice
    global_route -end_incremental
    estimate_parasitics -global_routing
    set failing [report_changed "attempt $attempt" $out/eco2_paths_global.rpt]
    if {![llength $failing]} { set timed 1; break }
    set groups_failing [groups_of $failing $choice]
    puts "eco2: attempt $attempt fails on [join $failing {, }]"
    if {![llength $groups_failing]} { error "eco2: paths through the moved pins alone fail: [join $failing {, }]" }
    foreach group $groups_failing { lappend rejected [list $group [lindex [dict get $choice $group] 0]] }
    global_route -start_incremental
    undo_edits
    global_route -end_incremental
}
if {!$timed} { error "eco2: no choice of spares meets the changed paths in $eco2_attempts attempts" }

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again, on Metal1 to Metal5. The
# router may still move a neighbour's wire to make way.
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set markers [route_changed_nets $out/eco2_drc.rpt $route_bottom_layer $route_top_layer]
set faults [wiring_faults]
for {set round 1} {$faults && $round <= $eco2_reroute_rounds} {incr round} {
    set fault_nets [wiring_fault_nets]
    puts "eco2: round $round, $faults wiring faults on [join $fault_nets {, }]"
    global_route -start_incremental
    foreach name $fault_nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    set markers [route_changed_nets $out/eco2_drc.rpt $route_bottom_layer $route_top_layer]
    set faults [wiring_faults]
}

# A diode is a base-layer cell, so antennas are mended by changing layers only.
set antennas [check_antennas -report_file $out/eco2_antennas.rpt]
if {$antennas} {
    puts "eco2: $antennas antenna violations, mended by layer changes"
    repair_antennas_by_layers
    set antennas [check_antennas -report_file $out/eco2_antennas.rpt]
    set markers [route_check $out/eco2_drc.rpt]
}
puts "eco2: $markers router violations, $faults wiring faults, $antennas antenna violations"
if {$markers || $faults || $antennas} {
    sta::with_output_to_variable report { check_wiring -verbose }
    puts $report
    error "eco2: the changed nets did not route clean"
}

# NOTHING ELSE MOVES
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} { error "eco2: [plain $name] was added" }
    if {[dict get $placed $name] ne [placement_key $inst]} {
        puts "eco2: [plain $name] changed from [dict get $placed $name] to [placement_key $inst]"
        incr changed
    }
}
if {$changed || [dict size $placed] != [llength [$block getInsts]]} {
    error "eco2: $changed cells changed and [expr {[dict size $placed] - [llength [$block getInsts]]}] removed"
}
puts "eco2: every one of the [dict size $placed] cells in place, fill included"

# RECORDS
set handle [open $out/spares_used.tsv w]
puts $handle "# Spares used by release 1.6 in the $::env(ECO_GRADE_NAME) grade, written by flow/eco2.tcl"
puts $handle [join {cluster instance cell function pins} "\t"]
set used 0
dict for {group chosen} $choice {
    foreach cell [lindex $chosen 2] {
        lassign $cell spare net_name kind inputs note
        set pins {}
        foreach iterm [$spare getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            if {[$iterm isInputSignal] && [tie_driven [$iterm getNet]]} continue
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
        puts $handle [join [list [lindex $chosen 0] [plain [$spare getName]] $kind $note [join $pins " "]] "\t"]
        incr used
    }
}
close $handle
set handle [open $out/eco2_nets.txt w]
puts $handle [join [lsort [lmap name [dict keys $touched] {plain $name}]] "\n"]
close $handle
puts "eco2: $used spares used in [llength [lsort -unique [lmap {group chosen} $choice {lindex $chosen 0}]]] clusters, [dict size $touched] nets changed"

# VIEWS
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $fill_cells $out/6_final.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $out/6_final_supplies.v

# EXTRACTED TIMING
read_extraction $out/6_final $timing_corners
report_corners eco2 $timing_corners
report_changed "routed" $out/eco2_paths.rpt
puts [format "eco2: worst hold at a macro input %.3f ns" [report_macro_hold $out/eco2_macro_hold.rpt $timing_corners]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} > $out/eco2_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} > $out/eco2_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco2_drv.rpt

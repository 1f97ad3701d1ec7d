source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
source flow/settings/eco1.tcl

set start $::env(FLOW_DIR)
set out $::env(ECO_FLOW_DIR)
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

# QUERIES
proc plain {name} { string map {\\ ""} $name }

proc find_registers {pattern} {
    # Instances whose plain name matches the pattern, sorted by name.
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain [$inst getName]]]} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [plain [$a getName]] [plain [$b getName]]}}} $found
}

proc one_register {pattern} {
    set found [find_registers $pattern]
    if {[llength $found] != 1} { error "eco1: [llength $found] registers match $pattern" }
    lindex $found 0
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco1: [plain [$inst getName]]/$pin is not connected" }
    return $net
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^sg13g2_(s?dfr|sdfbb|dl|s?lgcp)} [$master getName]]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc cone_ends {start} {
    # Register pins and ports reached from a net through logic.
    set ends {}
    set seen [dict create [$start getName] 1]
    set queue [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[llength [$net getBTerms]]} { lappend ends port }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                lappend ends "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
                continue
            }
            set next [output_net $inst]
            if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
                dict set seen [$next getName] 1
                lappend queue $next
            }
        }
    }
    return $ends
}

proc load_side {iterm} {
    # counter: every end is a counter's D pin; other: none is; mixed: both.
    global counter_inputs
    set inst [$iterm getInst]
    if {[is_register $inst]} {
        set ends [list "[plain [$inst getName]]/[[$iterm getMTerm] getName]"]
    } else {
        set ends [cone_ends [output_net $inst]]
    }
    set counted 0
    foreach end $ends {
        if {[dict exists $counter_inputs $end]} { incr counted }
    }
    if {$counted == 0} { return other }
    expr {$counted == [llength $ends] ? "counter" : "mixed"}
}

proc net_drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend found $iterm }
    }
    return $found
}

proc net_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

proc centre {insts} {
    # Mean of the instances' centres, in database units.
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]
}

proc clusters {items} {
    # Items {key x y} in groups of at most eco_max_fanout, split where x jumps by eco_cluster_gap.
    global eco_max_fanout eco_cluster_gap dbu
    set groups {}
    set group {}
    set last {}
    foreach item [lsort -real -index 1 $items] {
        set x [lindex $item 1]
        if {[llength $group] == $eco_max_fanout || ($last ne "" && $x - $last > $eco_cluster_gap * $dbu)} {
            lappend groups $group
            set group {}
        }
        lappend group $item
        set last $x
    }
    if {[llength $group]} { lappend groups $group }
    return $groups
}

# EDITS
set new_insts {}
set touched [dict create]

proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

proc new_net {name} {
    global block eco_prefix
    set net [odb::dbNet_create $block $eco_prefix$name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

proc new_cell {master_name name location pins} {
    # A cell at a target location, with its pins on the nets given.
    global db block new_insts eco_prefix
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco1: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $eco_prefix$name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_insts $inst
    return $inst
}

proc move_pin {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# PATHS BEFORE
# The release 1.0 parasitics give the figures that sign-off gave.
proc read_corner_spef {stem} {
    global timing_corners
    foreach corner $timing_corners { read_spef -corner $corner ${stem}_$corner.spef }
}

proc report_eco_paths {tag} {
    # The worst setup path, and the worst through the read queue's head pointer.
    global out
    set head [get_pins -of_objects [get_cells u_reader.head_q*] -filter "direction == output"]
    if {[llength $head] != 2} { error "eco1: [llength $head] head pointer outputs" }
    report_checks -path_delay max -scenes slow -fields {slew cap fanout} > $out/eco1_${tag}_worst.rpt
    report_checks -path_delay max -scenes slow -through $head -fields {slew cap fanout} > $out/eco1_${tag}_head.rpt
    set worst [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
    set through [lindex [find_timing_paths -path_delay max -scenes slow -through $head -group_path_count 1 -sort_by_slack] 0]
    puts [format "eco1: %s: worst setup %.3f ns at %s; through the head pointer %.3f ns at %s" $tag \
        [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]] \
        [expr {[$through slack] * 1e9}] [get_full_name [$through pin]]]
}

read_corner_spef $start/6_final
report_corners eco1-before $timing_corners
report_eco_paths before

# COUNTER REGISTERS
set counters [find_registers {^u_reader\.(lost|refused|dropped)_q\[\d+\]\$}]
if {[llength $counters] != 32} { error "eco1: [llength $counters] counter registers, not 32" }
set counter_inputs [dict create]
foreach register $counters { dict set counter_inputs "[plain [$register getName]]/D" 1 }

# DECODE INPUTS
# A register whose output is at the library's fanout limit already gives the decode a buffer beside
# it, and the next scan flop's SCD pin moves behind that buffer, so the fanout stays at the limit.
proc decode_source {register name} {
    global eco_max_fanout eco_select_cell
    set net [pin_net $register Q]
    if {[llength [net_loads $net]] < $eco_max_fanout} { return $net }
    set scan {}
    foreach iterm [net_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend scan $iterm }
    }
    if {[llength $scan] != 1} { error "eco1: [plain [$register getName]] is at its fanout limit with [llength $scan] scan loads" }
    set tap [new_net ${name}_tap]
    new_cell $eco_select_cell ${name}_tap_buffer [centre [list $register]] [list A $net X $tap]
    move_pin [lindex $scan 0] $tap
    return $tap
}
proc queue_output {field entry bit} {
    decode_source [one_register "^u_reader\\.${field}_q\\\[$entry\\\]\\\[$bit\\\]\\\$"] ${field}_${entry}_$bit
}
proc register_output {field bit} {
    decode_source [one_register "^u_reader\\.${field}_q\\\[$bit\\\]\\\$"] ${field}_$bit
}

global_route -start_incremental

# CAPTURE DECODE
# capture = state IDLE, queue not empty, and the head request a counters read (what = 2).
# The head pointer is on the block's worst setup path, so the muxes take it through a small buffer
# beside each of its registers, which adds one input to that path's net and no wire.
foreach bit {0 1} {
    set head_register [one_register "^u_reader\\.head_q\\\[$bit\\\]\\\$"]
    set head($bit) [new_net head_select_$bit]
    new_cell $eco_select_cell head_select_buffer_$bit [centre [list $head_register]] \
        [list A [pin_net $head_register Q] X $head($bit)]
}

# Each decode cell starts at the centre of the registers that it reads.
foreach bit {0 1} {
    set what($bit) [new_net head_what_$bit]
    set decode_at [centre [find_registers "^u_reader\\.(what_q\\\[\\d\\\]\\\[$bit\\\]|head_q)"]]
    new_cell $eco_mux_cell head_what_mux_$bit $decode_at [list \
        A0 [queue_output what 0 $bit] A1 [queue_output what 1 $bit] A2 [queue_output what 2 $bit] \
        A3 [queue_output what 3 $bit] S0 $head(0) S1 $head(1) X $what($bit)]
}
set idle [new_net idle]
set decode_at [centre [find_registers {^u_reader\.state_q}]]
new_cell $eco_state_cell idle_decode $decode_at [list A [register_output state 0] B [register_output state 1] \
    C [register_output state 2] Y $idle]
set queued [new_net queued]
set decode_at [centre [find_registers {^u_reader\.count_q}]]
new_cell $eco_count_cell queued_decode $decode_at [list A [register_output count 0] B [register_output count 1] \
    C [register_output count 2] X $queued]
set counters_read [new_net counters_read]
set decode_at [centre [find_registers {^u_reader\.(what|head|state|count)_q}]]
new_cell $eco_what_cell counters_read_decode $decode_at [list A $what(0) B_N $what(1) Y $counters_read]
set capture_n [new_net capture_n]
new_cell $eco_capture_cell capture_decode $decode_at [list A $idle B $queued C $counters_read Y $capture_n]
set capture [new_net capture]
new_cell $eco_inverter_cell capture_inverter $decode_at [list A $capture_n Y $capture]

# MASKS
# Each counter's own next-state logic reads the counter through a mask that gives 0 at the capture
# edge. The answer's data path and the scan chain keep the register itself. A gate that feeds both
# must be a buffer or an inverter, and the mask then goes behind it with the polarity it gives.
set masks {}
proc collect_masks {net inverted} {
    global masks
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [load_side $iterm] {
            counter { lappend loads $iterm }
            mixed {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_buf_} $master]} {
                    collect_masks [output_net $inst] $inverted
                } elseif {[regexp {^sg13g2_inv_} $master]} {
                    collect_masks [output_net $inst] [expr {!$inverted}]
                } else {
                    error "eco1: [plain [$inst getName]] ($master) feeds a counter and other logic"
                }
            }
        }
    }
    if {[llength $loads]} { lappend masks [list $net $inverted $loads] }
}
foreach register $counters { collect_masks [pin_net $register Q] 0 }

set and_masks {}
set or_masks {}
set index 0
foreach mask $masks {
    lassign $mask net inverted loads
    set insts [lmap iterm [net_drivers $net] {$iterm getInst}]
    foreach iterm $loads { lappend insts [$iterm getInst] }
    set at [centre $insts]
    set masked [new_net counter_masked_$index]
    if {$inverted} {
        set cell [new_cell $eco_or_mask_cell counter_mask_$index $at [list A $net X $masked]]
        lappend or_masks [list $cell {*}$at]
    } else {
        set cell [new_cell $eco_and_mask_cell counter_mask_$index $at [list A $net X $masked]]
        lappend and_masks [list $cell {*}$at]
    }
    foreach iterm $loads { move_pin $iterm $masked }
    incr index
}
puts "eco1: [llength $and_masks] AND masks and [llength $or_masks] OR masks on [llength $counters] counters"

# CAPTURE BUFFERS
proc drive_masks {masks source name} {
    # The masks' B pins, straight from the source or through buffers of at most eco_max_fanout loads.
    global eco_buffer_cell eco_max_fanout
    if {[llength $masks] <= $eco_max_fanout} {
        foreach mask $masks { [[lindex $mask 0] findITerm B] connect $source; touch $source }
        return 0
    }
    set count 0
    foreach group [clusters $masks] {
        set branch [new_net ${name}_$count]
        set cells {}
        foreach mask $group {
            lappend cells [lindex $mask 0]
            [[lindex $mask 0] findITerm B] connect $branch
        }
        new_cell $eco_buffer_cell ${name}_buffer_$count [centre $cells] [list A $source X $branch]
        incr count
    }
    return $count
}
set buffers [drive_masks $and_masks $capture_n capture_n]
incr buffers [drive_masks $or_masks $capture capture]
puts "eco1: $buffers capture buffers"

# COUNTER RESETS
# The counters leave the core reset for the reset of the read queue, which either reset asserts.
set queue_reset [pin_net [one_register {^u_reader\.head_q\[0\]\$}] RESET_B]
set inversions 0
while {1} {
    set driver [lindex [net_drivers $queue_reset] 0]
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
    } elseif {[regexp {^sg13g2_inv_} $master]} {
        incr inversions
    } else {
        break
    }
    set queue_reset [pin_net [$driver getInst] A]
}
if {$inversions % 2} { error "eco1: the queue reset passes an odd number of inverters" }
puts "eco1: queue reset tree from [plain [$queue_reset getName]], driven by [plain [[$driver getInst] getName]] ($master)"

set loose {}
set whole {}
set reset_nets [dict create]
foreach register $counters {
    set net [pin_net $register RESET_B]
    dict lappend reset_nets [$net getName] [$register findITerm RESET_B]
}
dict for {name pins} $reset_nets {
    set net [$block findNet $name]
    set loads [net_loads $net]
    set driver [lindex [net_drivers $net] 0]
    if {[llength $loads] == [llength $pins] && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        # A core reset buffer that serves only counters moves whole onto the queue reset.
        lappend whole [$driver getInst]
    } else {
        foreach iterm $pins {
            lappend loose [list $iterm {*}[centre [list [$iterm getInst]]]]
        }
    }
}

set reset_root [new_net counter_reset]
set leaves {}
set count 0
foreach group [clusters $loose] {
    set branch [new_net counter_reset_$count]
    set cells {}
    foreach item $group {
        lappend cells [[lindex $item 0] getInst]
        move_pin [lindex $item 0] $branch
    }
    lappend leaves [new_cell $eco_buffer_cell counter_reset_buffer_$count [centre $cells] [list A $reset_root X $branch]]
    incr count
}
foreach inst $whole {
    move_pin [$inst findITerm A] $reset_root
    lappend leaves $inst
}
if {[llength $leaves] > $eco_max_fanout} { error "eco1: [llength $leaves] reset branches on one buffer" }
new_cell $eco_buffer_cell counter_reset_root [centre $leaves] [list A $queue_reset X $reset_root]
puts "eco1: [llength $loose] reset pins on $count new buffers, [llength $whole] core reset buffers moved whole"

global_connect
set_dont_touch [lmap inst $new_insts {get_cells [plain [$inst getName]]}]
puts "eco1: [llength $new_insts] cells added, [dict size $touched] nets touched"

# FILL WINDOWS
# Only fill that overlaps a window around a new cell is taken out, and every other cell is locked
# while the new ones are legalized.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set window_x [expr {round($eco_window_x * $dbu)}]
set window_y [expr {$eco_window_rows * $row_height}]
set windows {}
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    lappend windows [list [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y + $row_height}]]
}
set removed {}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    if {[[$inst getMaster] getName] in $fill_cells} {
        set box [$inst getBBox]
        set inside 0
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { set inside 1; break }
        }
        if {$inside} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            continue
        }
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco1: [llength $removed] fill cells removed in [llength $windows] windows"

detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set farthest 0.0
foreach inst $new_insts {
    set box [$inst getBBox]
    set inside 0
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} { set inside 1; break }
    }
    if {!$inside} { error "eco1: [plain [$inst getName]] was legalized outside the fill windows" }
}

filler_placement -prefix $eco_fill_prefix $fill_cells
global_connect
set added_fill 0
foreach inst [$block getInsts] {
    if {[string match $eco_fill_prefix* [$inst getName]]} { incr added_fill }
}
puts "eco1: $added_fill fill cells put back"

# ROUTING
# Only the nets that the edits touched lose their wires and are routed again.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $out/eco1_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
set handle [open $out/eco1_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "eco1: $markers router violations"
puts "eco1: [check_antennas -report_file $out/eco1_antennas.rpt] antenna violations"

# RECORDS
set handle [open $out/eco1_cells.txt w]
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts $handle [format "%-40s %-16s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle
set handle [open $out/eco1_nets.txt w]
puts $handle [join [lsort [lmap name [dict keys $touched] {plain $name}]] "\n"]
close $handle
set handle [open $out/eco1_fill.txt w]
foreach name [lsort $removed] { puts $handle "removed [plain $name]" }
foreach inst [$block getInsts] {
    if {[string match $eco_fill_prefix* [$inst getName]]} { puts $handle "added [$inst getName]" }
}
close $handle

# VIEWS
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $fill_cells $out/6_final.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $out/6_final_supplies.v
file copy -force $start/scan_chains.scandef $out/scan_chains.scandef

# PATHS AFTER
read_extraction $out/6_final $timing_corners
report_corners eco1 $timing_corners
report_eco_paths after
puts [format "eco1: worst hold at a macro input %.3f ns" [report_macro_hold $out/eco1_macro_hold.rpt $timing_corners]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco1_drv.rpt

source flow/views.tcl
read_def $::env(FLOW_DIR)/6_final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc listed_lines {file} {
    set handle [open $file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    return $lines
}

# CHANGED NETS AND USED SPARES
set nets {}
foreach name [listed_lines $::env(FLOW_DIR)/eco2_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_image: no net $name" }
    lappend nets $net
}
set spares {}
foreach line [listed_lines $::env(FLOW_DIR)/spares_used.tsv] {
    if {[string index $line 0] eq "#" || [string match "cluster\t*" $line]} continue
    set inst [$block findInst [lindex [split $line "\t"] 1]]
    if {$inst eq "NULL"} { error "eco_image: no spare [lindex [split $line "\t"] 1]" }
    lappend spares $inst
}
if {![llength $nets] || ![llength $spares]} { error "eco_image: no changed net or used spare" }

# The window holds every pin of the changed nets, with a margin.
set xs {}
set ys {}
foreach net $nets {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set margin [expr {20 * $dbu}]
set area [list [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] \
    [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]

# Cells are left out of the picture, so that the changed wires and the used spares stand out.
gui::set_display_controls "Instances/*" visible false
gui::clear_highlights -1
foreach net $nets { gui::highlight_net [$net getName] 0 }
foreach inst $spares { gui::highlight_inst [$inst getName] 1 }
save_image -area $area -width 800 \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_DIR)/eco2.png
puts [format "eco_image: %d nets and %d spares in a window of %.0f x %.0f um" [llength $nets] [llength $spares] \
    [expr {[lindex $area 2] - [lindex $area 0]}] [expr {[lindex $area 3] - [lindex $area 1]}]]

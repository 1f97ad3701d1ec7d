source flow/settings/finish.tcl

set out $::env(FLOW_DIR)
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set timing_corners [list $corner]
read_db $out/6_final.odb
source flow/views.tcl
source flow/strict_sdc.tcl

# The writers open each view with their own line; it is replaced by one that names the generator.
proc mark_generated {file open close text} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    if {![string match "${open}generated-by:*" [lindex $lines 0]]} {
        error "handoff: $file does not open with the writer's line"
    }
    set handle [open $file w]
    puts -nonewline $handle [join [lreplace $lines 0 0 "$open$text$close"] "\n"]
    close $handle
}

# CONSTRAINTS
# The chip times its own drivers, so the copies leave out set_driving_cell, which also names the
# slow library. Each mode's copy takes in the files that it sources, so that it stands alone.
# The slow session runs first and writes them; the fast one reads its copies.
proc constraint_lines {file} {
    set input [open $file]
    set text [read $input]
    close $input
    set kept {}
    foreach line [split [string trimright $text] "\n"] {
        if {[regexp {^\s*set_driving_cell\s} $line]} continue
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> neighbour]} {
            lappend kept "# [file tail $neighbour]" {*}[constraint_lines $neighbour] ""
            continue
        }
        lappend kept $line
    }
    return $kept
}

if {$corner eq "slow"} {
    file delete -force $handoff/sdc
    file mkdir $handoff/sdc
    foreach mode {func shift} source [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
        set output [open $handoff/sdc/bnd_$mode.sdc w]
        puts $output [join [constraint_lines $source] "\n"]
        close $output
    }
}

# The parasitics come first, since the SDC picks its reference pins by clock arrival.
source $platform/setRC.tcl
read_spef $out/6_final_$corner.spef
file copy -force $out/6_final_$corner.spef $handoff/bnd_$corner.spef
set ::clock_tree_built 1
read_sdc_strict $handoff/sdc/bnd_func.sdc
set_propagated_clock [all_clocks]

# The port budgets count from a register pin at the mean clock arrival, which a proc of the
# sign-off command finds. The chip may not have it, so the slow session writes the pin it found
# into the copies in place of the proc.
if {$corner eq "slow"} {
    set references {}
    foreach clock {clk_core clk_mac} {
        set found [at_mean_arrival $clock]
        set index [lsearch -exact $found -reference_pin]
        if {$index < 0} { error "handoff: no reference pin for $clock" }
        set pin [string map {[ \\[ ] \\]} [get_full_name [lindex $found [expr {$index + 1}]]]]
        lappend references "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        puts "handoff: $clock budgets count from $pin"
    }
    foreach file [glob $handoff/sdc/*.sdc] {
        set input [open $file]
        set text [string map $references [read $input]]
        close $input
        regsub -all -line {^\s*source\s+\S*sdc\.tcl\s*$} $text "" text
        if {[string match "*at_mean_arrival*" $text]} { error "handoff: $file still calls the proc" }
        set output [open $file w]
        puts -nonewline $output $text
        close $output
    }
}

# TIMING VIEW
# A grade's views name it, and its library is named after it, so that the chip can tell them apart.
set grade ""
if {$view ne "bnd"} {
    set grade [format " for grade %s (clk_core %.3f ns)" $view [get_property [get_clocks clk_core] period]]
}
write_timing_model -library_name ${view}_$corner -cell_name bnd $handoff/bnd_$corner.lib
mark_generated $handoff/bnd_$corner.lib "/* " " */" \
    "Timing model of bnd$grade at the $corner corner in mode func, written by flow/handoff.tcl from the routed block and its extracted parasitics. Do not edit."
puts [format "handoff: %s view written, setup WNS %.3f ns, hold WNS %.3f ns in the session" $corner \
    [lindex [corner_slack $corner max] 0] [lindex [corner_slack $corner min] 0]]

# ABSTRACT AND NETLIST
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/bnd.lef
    mark_generated $handoff/bnd.lef "# " "" \
        "Abstract of bnd$grade, written by flow/handoff.tcl from the routed block. Do not edit."
    file copy -force $out/6_final.v $handoff/bnd.v
    puts "handoff: abstract, netlist and constraints written"
}

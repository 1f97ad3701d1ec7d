source flow/settings/floorplan.tcl
source flow/views.tcl
source flow/strict_sdc.tcl

set out $::env(FLOW_DIR)

read_verilog $::env(NETLIST)
link_design $design_top
read_sdc_strict $flow_sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# AREA AFTER SCAN
set cell_area 0.0
set macros {}
set flops 0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set area [um2 $master]
    if {[dict exists $scan_twins [$master getName]]} {
        incr flops
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set scan_growth [expr {$scan_growth + [um2 $twin] - $area}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set scan_area [expr {$cell_area + $scan_growth}]

set sram {}
set macro_area 0.0
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $macro_master} {
        error "floorplan: unexpected macro [$inst getName] ([[$inst getMaster] getName])"
    }
    lappend sram $inst
    set macro_area [expr {$macro_area + [um2 [$inst getMaster]]}]
}
if {[llength $sram] != $macro_count} {
    error "floorplan: found [llength $sram] $macro_master instances, expected $macro_count"
}

# OUTLINE
set macro_master_db [$db findMaster $macro_master]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
foreach lib [$db getLibs] {
    if {[set site_db [$lib findSite $site]] ne "NULL"} break
}
set site_width [expr {double([$site_db getWidth]) / $dbu}]
set row_height [expr {double([$site_db getHeight]) / $dbu}]

# The core comes from the settings. The spare width beyond the macro rows goes to the west and east
# ends of the rows, beside the input and output registers.
set row_width [expr {4 * $macro_width + 2 * $macro_spacing + $pin_gap}]
foreach {value step what} [list $core_width $site_width sites $core_height $row_height rows] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
        error "floorplan: core size $value um is not a whole number of $what"
    }
}
if {$core_width < $row_width} {
    error "floorplan: core width $core_width um is below the macro rows' $row_width um"
}
set ratio [expr {$core_width / $core_height}]
set start_utilization [expr {($scan_area + $macro_area) / ($core_width * $core_height)}]
set row_margin [snap_up [expr {($core_width - $row_width) / 2.0}] $site_width]
if {2 * $row_margin > $core_width - $row_width + 1e-6} {
    set row_margin [expr {$row_margin - $site_width}]
}

puts [format "floorplan: cells %.0f um2 (%d flops, +%.0f um2 for scan), macros %.0f um2" \
    $cell_area $flops $scan_growth $macro_area]
puts [format "floorplan: core %.2f x %.2f um from the settings, ratio %.3f, starting utilization %.2f%% = (%.0f + %.0f) / %.0f" \
    $core_width $core_height $ratio [expr {100 * $start_utilization}] $scan_area $macro_area \
    [expr {$core_width * $core_height}]]
if {abs($start_utilization - $core_utilization) > $core_utilization_tolerance} {
    puts [format "floorplan: utilization miss: %.2f%% against %.0f%% +- %.0f" [expr {100 * $start_utilization}] \
        [expr {100 * $core_utilization}] [expr {100 * $core_utilization_tolerance}]]
}
if {abs($ratio - $core_ratio) > $core_ratio_tolerance * $core_ratio} {
    puts [format "floorplan: ratio miss: %.3f against %.2f" $ratio $core_ratio]
}

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}

# MACROS
# Lane 0 takes the north row (R0) and lane 1 the south row (MX), so every pin edge faces the band of cells.
set row_x0 [expr {$core_x0 + $row_margin}]
set row_x1 [expr {$row_x0 + $row_width}]
set macro_x [list $row_x0 \
    [expr {$row_x0 + $macro_width + $macro_spacing}] \
    [expr {$row_x1 - 2 * $macro_width - $macro_spacing}] \
    [expr {$row_x1 - $macro_width}]]
set gap_x0 [expr {[lindex $macro_x 1] + $macro_width}]
set gap_x1 [lindex $macro_x 2]

foreach {lane orientation y} [list 0 R0 [expr {$core_y1 - $macro_height}] 1 MX $core_y0] {
    for {set bank 0} {$bank < 4} {incr bank} {
        set found {}
        foreach inst $sram {
            if {[string match "*u_lane${lane}*u_map*u_bank${bank}*u_macro*" [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "floorplan: lane $lane bank $bank matches [llength $found] macros"
        }
        place_macro -macro_name [[lindex $found 0] getName] -location [list [lindex $macro_x $bank] $y] \
            -orientation $orientation -exact
        [lindex $found 0] setPlacementStatus FIRM
    }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Each edge takes its pins in the order of the settings, spread evenly over its span and put on the
# nearest track. Bit numbers rise southward on the west and east edges and eastward on the north edge.
proc expand_pins {order} {
    set names {}
    foreach entry $order {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$bus\[$bit\]" }
        } else {
            lappend names $entry
        }
    }
    return $names
}

set west [expand_pins $west_pin_order]
set east [expand_pins $east_pin_order]
set north [expand_pins $north_pin_order]
set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports $name }
}
set listed [concat $west $east $north]
if {[lsort $listed] ne [lsort -unique $listed] || [lsort $listed] ne [lsort $ports]} {
    error "floorplan: the pin orders name [llength $listed] pins, the block has [llength $ports] ports"
}
if {[llength $north] != $north_pin_count} {
    error "floorplan: [llength $north] north pins, expected $north_pin_count"
}

set die_x1 [expr {$core_x1 + $core_margin_x}]
set die_y1 [expr {$core_y1 + $core_margin_y}]
set band_y0 [expr {$core_y0 + $macro_height + $macro_halo}]
set band_y1 [expr {$core_y1 - $macro_height - $macro_halo}]
set band_mid [expr {($band_y0 + $band_y1) / 2.0}]

# place_row NAMES LAYER EDGE FROM TO PITCH: the first name at FROM, the last at TO
proc place_row {names layer edge from to pitch} {
    global die_x1 die_y1 pin_depth pin_width
    set count [llength $names]
    set last ""
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {round(($from + ($to - $from) * $index / double($count - 1)) / $pitch) * $pitch}]
        if {$last ne "" && abs($along - $last) < $pitch / 2} {
            error "floorplan: pins [lindex $names [expr {$index - 1}]] and [lindex $names $index] share a track"
        }
        set last $along
        switch $edge {
            north { set location [list $along [expr {$die_y1 - $pin_depth / 2}]]; set size [list $pin_width $pin_depth] }
            west  { set location [list [expr {$pin_depth / 2}] $along]; set size [list $pin_depth $pin_width] }
            east  { set location [list [expr {$die_x1 - $pin_depth / 2}] $along]; set size [list $pin_depth $pin_width] }
        }
        place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size
    }
}

place_row $north $pin_layer_north north [expr {$gap_x0 + $pin_gap_margin}] [expr {$gap_x1 - $pin_gap_margin}] \
    $track_x_pitch
place_row $west $pin_layer_side west [expr {$band_y1 - $west_pin_margin}] [expr {$band_y0 + $west_pin_margin}] \
    $track_y_pitch
place_row $east $pin_layer_side east [expr {$band_mid + $east_pin_span / 2}] [expr {$band_mid - $east_pin_span / 2}] \
    $track_y_pitch
puts [format "floorplan: %d pins north, %d west, %d east, in the settings' order" \
    [llength $north] [llength $west] [llength $east]]

# SCAN FLOPS
# The scan twin has two pins more, so each flop is replaced under its own name and rewired.
# The chains are not stitched yet: each scan input reads its own flop until the stitch step.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "floorplan: no scan_en net" }
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    if {![dict exists $nets RESET_B] || ![dict exists $nets Q]} {
        error "floorplan: $name has no reset or output net"
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
    incr swapped
}
puts "floorplan: $swapped flops swapped to scan flops"

set placed_area 0.0
foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [um2 [$inst getMaster]]}]
}
puts [format "floorplan: utilization %.1f%% of %.0f um2" \
    [expr {100 * $placed_area / ($core_width * $core_height)}] [expr {$core_width * $core_height}]]

set outline [open $out/outline.txt w]
puts $outline [format "synthesized_area %.1f scan_area %.1f macro_area %.1f core_width %.2f core_height %.2f utilization %.4f" \
    $cell_area $scan_area $macro_area $core_width $core_height [expr {$placed_area / ($core_width * $core_height)}]]
close $outline

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
write_verilog $out/1_floorplan.v

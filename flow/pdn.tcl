source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl

set out $::env(FLOW_DIR)
read_db $out/1_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list $rail_layer $strap_layer]

# MACRO GRID
define_pdn_grid -name sram -macro -cells $macro_master -grid_over_boundary
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $strap_layer]

pdngen

# SUPPLY CHECKS
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "pdn: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
if {$open_pins} { error "pdn: $open_pins unconnected supply pins" }

foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "pdn: every supply pin is connected and both grids pass check_power_grid"

write_db $out/2_pdn.odb
write_def $out/2_pdn.def

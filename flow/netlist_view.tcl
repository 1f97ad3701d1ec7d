source flow/settings/floorplan.tcl
source flow/views.tcl

read_verilog $::env(NETLIST)
link_design $design_top

# BARE OUTLINE
# Nothing is placed. The checks that read this view look at the netlist alone, and the outline is
# the release's so that the DEF is complete.
set core_x1 [expr {$core_margin_x + $core_width}]
set core_y1 [expr {$core_margin_y + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]] \
    -core_area [list $core_margin_x $core_margin_y $core_x1 $core_y1]

write_def $::env(NETLIST_VIEW_DEF)
puts "netlist_view: [llength [[ord::get_db_block] getInsts]] instances written to $::env(NETLIST_VIEW_DEF)"

source flow/settings/flow.tcl

# LIBRARIES
proc listed {file} {
    set handle [open $file]
    set paths [split [string trim [read $handle]] "\n"]
    close $handle
    return $paths
}

set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)

# A stage that starts from a database already holds the LEF views.
if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach lef [listed $kit/sram_lef.txt] { read_lef $lef }
}

read_liberty $platform/lib/$cell_liberty
foreach lib [listed $kit/$macro_liberty_list] { read_liberty $lib }

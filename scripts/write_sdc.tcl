# The constraints of one mode as the timer reads them, written back by write_sdc on a layout.
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)

proc listed {file} {
    set handle [open $file]
    set paths [split [string trim [read $handle]] "\n"]
    close $handle
    return $paths
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [listed $kit/sram_lef.txt] { read_lef $lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [listed $kit/sram_lib_slow.txt] { read_liberty $lib }
read_def $::env(SDC_DEF)
read_spef $::env(SDC_SPEF)
source flow/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
write_sdc -digits 4 $::env(SDC_OUT)

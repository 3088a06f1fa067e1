# Global placement

source flow/common.tcl
puts "place: $design"
load_stage 3_scan
check_constraints

# Hold groups of cells in their level's regions
if {[llength [info procs place_level_regions]]} {
    place_level_regions
}

# Spread the cells, weighted by timing
estimate_parasitics -placement
global_placement -timing_driven -density $place_density

# Place again from there where the level asks for it. A single pass can leave
# a region at its first spread, as it did the top's bank 0.
if {[info exists place_passes] && $place_passes > 1} {
    for {set pass 1} {$pass < $place_passes} {incr pass} {
        estimate_parasitics -placement
        global_placement -incremental -timing_driven -density $place_density
    }
}

save_stage 4_global

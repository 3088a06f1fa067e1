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

save_stage 4_global

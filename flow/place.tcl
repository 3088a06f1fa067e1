# Global placement

source flow/common.tcl
puts "place: $design"
load_stage 3_scan
check_constraints

# Spread the cells, weighted by timing
estimate_parasitics -placement
global_placement -timing_driven -density $place_density

save_stage 4_global

# Power grid

source flow/common.tcl
puts "pdn: $design"
load_stage 1_floorplan

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the level's grid
build_level_grid
pdngen

# Keep the level's own signal wires off what it leaves to the level above,
# once the straps stand, and undo what the level set up for the grid alone
if {[llength [info procs block_level_layers]]} {
    block_level_layers
}
if {[llength [info procs after_level_grid]]} {
    after_level_grid
}

# Check every supply
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_pdn

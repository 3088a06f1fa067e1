# Fillers, views and stream-out

source flow/common.tcl
source flow/flavor_swap.tcl
puts "final: $design"
if {![info exists final_source]} {
    set final_source 10_eco
}
load_stage_corners $final_source
set ::clock_tree_built 1
if {[file exists $results/$final_source.spef]} {
    time_on_wires $results/$final_source.spef
} else {
    time_on_wires global_routing
}

# Swap the last near misses to faster flavors, where the level keeps a margin
if {[info exists flavor_setup_margin]} {
    close_by_flavor $flavor_setup_margin $hold_margin $flavor_rounds
}

# Fill the empty sites, decaps first
filler_placement $filler_cells
check_placement
global_connect
check_supplies

# Write the layout, the netlist and the parasitics
save_stage 11_final
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $results/11_final.v
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "final: no parasitics written, since extraction failed: $message"
    file delete $results/11_final.spef
} else {
    write_spef $results/11_final.spef
}
write_sdc $results/11_final.sdc

# Stream out
run_hook final

# Write the logic for the equivalence check last, since it takes cells out
write_logic_netlist $results/11_final_logic.v

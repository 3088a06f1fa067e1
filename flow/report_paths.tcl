# Worst setup paths of the routed level, stage by stage

source flow/common.tcl
puts "paths: $design"
load_stage 10_eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
time_on_wires $results/11_final.spef

# Write the worst path to each of the worst endpoints of the core clock
set count 20
if {[info exists ::env(PATH_COUNT)]} {
    set count $::env(PATH_COUNT)
}
report_checks -path_delay max -path_group clk -group_path_count $count -endpoint_path_count 1 \
    -fields {input_pins net fanout cap slew} -digits 1 -format full_clock_expanded > $results/paths_report.txt
puts "paths: $count paths written to $results/paths_report.txt"

# Global routing and repair on its wires

source flow/common.tcl
puts "global_route: $design"
load_stage_corners 7_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route within the level's layers, keeping a share of each layer for the detailed router
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
if {[info exists grt_upper_layers]} {
    set_global_routing_layer_adjustment $grt_upper_layers $grt_upper_adjustment
}
set route_args [list -congestion_report_file $results/grt_congestion.rpt]
if {[info exists grt_critical_nets]} {
    lappend route_args -critical_nets_percentage $grt_critical_nets
}
global_route {*}$route_args

# Repair slew, setup and hold on the routed estimates, with scan_en free for the shift paths
time_on_wires global_routing
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

# Route again over the repaired placement
global_route {*}$route_args

# Report
time_on_wires global_routing
report_clock_skew > $results/grt_skew.txt
report_tns > $results/grt_tns.txt
report_wns > $results/grt_wns.txt
report_worst_slack -max >> $results/grt_wns.txt
report_worst_slack -min >> $results/grt_wns.txt
report_worst_paths $results/grt_worst_paths.txt 5
report_design_area > $results/grt_area.txt
puts [read [set channel [open $results/grt_wns.txt]]]
close $channel

save_stage 8_grt

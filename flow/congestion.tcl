# Congestion estimate by global routing

source flow/common.tcl
puts "congestion: $design"
load_stage 6_placed
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally and keep the overflow map
set report $results/congestion.rpt
global_route -congestion_report_file $report -allow_congestion -verbose
puts "congestion: map in $report"

# Detailed routing

source flow/common.tcl
puts "detail_route: $design"
load_stage_corners 8_grt
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route on the guides, then stop on any rule violation left
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $results/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
save_stage 9_route

# Count rule violations and signal nets left without wire, for the routed
# layout check, and go on to stream-out so that sign-off can read what is left
set violations 0
if {[file exists $results/route_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [read [set channel [open $results/route_drc.rpt]]]]
    close $channel
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
            puts "detail_route: [$net getName] has no wire"
        }
    }
}
set channel [open $results/route_check.txt w]
puts $channel "violations $violations"
puts $channel "unrouted $unrouted"
close $channel
puts "detail_route: $violations rule violations and $unrouted unrouted nets left"

# Timing repair on the routed layout

source flow/common.tcl
source flow/eco_edits.tcl
source flow/flavor_swap.tcl
puts "eco: $design"
load_stage_corners 9_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Repair on extracted wires with scan_en free for the shift paths, then
# reroute the touched nets. Extraction refuses shorts, so a layout that the
# router left with violations keeps its routes and is timed on estimates.
set violations 0
regexp -line {^violations ([0-9]+)$} [read [set channel [open $results/route_check.txt]]] -> violations
close $channel
if {$violations} {
    puts "eco: $violations router violations left, so the layout is not repaired and is timed on global routing estimates"
    file delete -force $results/10_eco.spef
    time_on_wires global_routing
} else {
    extract_routed_wires $results/10_eco_base.spef

    # Take out the hold buffers that near setup misses no longer need
    if {[info exists hold_trim_setup_margin]} {
        global_route -start_incremental
        reroute_nets [trim_hold_buffers $hold_trim_setup_margin $hold_margin $hold_trim_guard] $results/eco_trim_drc.rpt
        extract_routed_wires $results/10_eco_base.spef
    }

    unset_case_analysis [get_ports scan_en]
    run_hook eco
    set_case_analysis 0 [get_ports scan_en]
    extract_routed_wires $results/10_eco.spef

    # Upsize the drivers that the repair leaves on the last misses
    if {[info exists sizing_setup_margin]} {
        set changed [upsize_late_drivers $sizing_setup_margin $hold_margin $sizing_load_limit]
        if {[llength $changed]} {
            global_route -start_incremental
            reroute_nets [legalize_changed $changed] $results/eco_sizing_drc.rpt
            extract_routed_wires $results/10_eco.spef
        }
    }

    # Route again, alone, the nets with a load that the extraction reads over
    # the level's slew limit, in two rounds at most
    if {[info exists slew_reroute_limit]} {
        for {set round 1} {$round <= 2} {incr round} {
            set nets [late_slew_nets $slew_reroute_limit $slew_reroute_load_floor]
            puts "slew: round $round routes [llength $nets] nets again"
            if {![llength $nets]} break
            global_route -start_incremental
            reroute_nets $nets $results/eco_slew_drc.rpt
            extract_routed_wires $results/10_eco.spef
        }
    }
}

# Report
report_clock_skew > $results/eco_skew.txt
report_tns > $results/eco_tns.txt
report_wns > $results/eco_wns.txt
report_worst_slack -max >> $results/eco_wns.txt
report_worst_slack -min >> $results/eco_wns.txt
report_worst_paths $results/eco_worst_paths.txt 5
puts [read [set channel [open $results/eco_wns.txt]]]
close $channel

save_stage 10_eco

# Routed ECO trials on the top (run record Routed ECO trials on the top of
# cad2c55)
#
# Starts from a copy of the top's 10_eco database and extraction in
# build/trials/cls_top, and runs one trial, named by TRIAL:
#   slew    the step that eco/trials/slew_repeaters.patch adds to the end of
#           the routed repair stage (apply the patch first): repeaters on
#           the loads over the level's slew limit, in two rounds at most
#   sizing  the routed repair stage's sizing step, up to twice more, each
#           round on the routes of the one before, with the slack of one of
#           the band's longest response hops after each round
#   reroute the two nets of the top of cad2c55 whose loads sign-off reads
#           over the slew limit, routed again with nothing else changed
# Run from the repository's root with the layout tool (tools/README.rst),
# with DESIGN_NAME=cls_top and NUM_CORES=4. Nothing in build/cls_top is
# written.

source flow/common.tcl
source flow/eco_edits.tcl
source flow/flavor_swap.tcl
set results build/trials/cls_top
load_stage_corners 10_eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
time_on_wires $results/10_eco.spef

set end {g_lane[3].g_parity[1].u_rsp_west.ports[36]$_DFFE_PP_/D}
proc hop_slack {} {
    global end
    get_property [find_timing_paths -to $end -path_delay max -scenes slow] slack
}

switch $::env(TRIAL) {
    slew {
        report_check_types -max_slew -violators
        for {set round 1} {$round <= 2} {incr round} {
            set added [buffer_slow_loads $slew_repair_limit $slew_repair_buffer $slew_repair_load_floor]
            if {![llength $added]} break
            global_route -start_incremental
            reroute_nets [legalize_changed $added] $results/eco_slew_drc.rpt
            extract_routed_wires $results/10_eco_trial.spef
        }
        report_check_types -max_slew -violators
    }
    sizing {
        puts "trial: before, [hop_slack] ps at $end"
        for {set round 1} {$round <= 2} {incr round} {
            set changed [upsize_late_drivers $sizing_setup_margin $hold_margin $sizing_load_limit]
            if {![llength $changed]} break
            global_route -start_incremental
            reroute_nets [legalize_changed $changed] $results/eco_sizing_drc.rpt
            extract_routed_wires $results/10_eco_trial.spef
            puts "trial: round $round, [hop_slack] ps at $end"
            report_worst_slack -max
            report_worst_slack -min
        }
    }
    reroute {
        report_check_types -max_slew -violators
        set block [ord::get_db_block]
        global_route -start_incremental
        reroute_nets [list [$block findNet _066970_] [$block findNet net41503]] $results/eco_reroute_drc.rpt
        extract_routed_wires $results/10_eco_trial.spef
        report_check_types -max_slew -violators
    }
    default {
        puts "trial: TRIAL must be slew, sizing or reroute"
        exit 1
    }
}
report_worst_slack -max
report_worst_slack -min

# Routed timing repair

# Repair setup, hold and slew on extracted wires, reroute and extract again,
# and keep only the rounds that gain. At high effort the repair takes more
# rounds and routes any round that gains; a slew margin keeps that share of
# each limit in hand.
set routed_repair_options {}
if {[info exists ::routed_repair_effort] && $::routed_repair_effort eq "high"} {
    lappend routed_repair_options -more_rounds -all_gains
}
if {[info exists ::routed_slew_margin]} {
    lappend routed_repair_options -design_args [list -slew_margin $::routed_slew_margin]
}
repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] {*}$routed_repair_options

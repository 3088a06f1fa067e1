# Routed timing repair

# Repair setup, hold and slew on extracted wires, reroute and extract again,
# and keep only the rounds that gain
repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]

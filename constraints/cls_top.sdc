# Top level constraints

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "cls_top.sdc: unknown mode $mode"
}

# Core and ring clocks, both at the shift clock while shifting
if {$mode eq "shift"} {
    set core_period 10000
    set ring_period 10000
} else {
    set core_period 709
    set ring_period 4000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The clocks are asynchronous. Every crossing goes through a three-stage
# synchronizer or is held steady behind a synchronized flag, so each path
# keeps a bound of one core period, with no clock latency and no hold check.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Scan enable is 1 while shifting and 0 in functional mode
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank memories have a typical view only, so they take twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Loads and drivers
set_load 4 [all_outputs]
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Budgets count from the mean clock arrival at each clock's registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set header_in [get_ports {hdr*_valid hdr*_src_ip* hdr*_dst_ip* hdr*_src_port* hdr*_dst_port* hdr*_vlan* hdr*_ethertype* hdr*_proto_dscp* hdr*_inport_tcp* hdr*_flags* hdr*_len*}]
set header_out [get_ports hdr*_ready]
set result_in [get_ports res*_ready]
set result_out [get_ports {res*_valid res*_hit res*_ports* res*_class* res*_flags*}]
set ring_in [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_scan_in [get_ports {scan_in[8]}]
set ring_scan_out [get_ports {scan_out[8]}]

# The tester gets 3 ns on every port while shifting. In functional mode the
# scan ports take the header link's budget on the clock of their chain.
if {$mode eq "shift"} {
    lassign {3000 3000 3000 3000 3000 3000 3000 3000} header_in_max header_out_max result_in_max result_out_max ring_in_max ring_out_max scan_in_max scan_out_max
} else {
    lassign {320 320 460 460 1600 1600 320 320} header_in_max header_out_max result_in_max result_out_max ring_in_max ring_out_max scan_in_max scan_out_max
}

# Header links
set_input_delay {*}$core_outside -max $header_in_max $header_in
set_input_delay {*}$core_outside -min 0 $header_in
set_output_delay {*}$core_outside -max $header_out_max $header_out
set_output_delay {*}$core_outside -min 0 $header_out

# Result links
set_input_delay {*}$core_outside -max $result_in_max $result_in
set_input_delay {*}$core_outside -min 0 $result_in
set_output_delay {*}$core_outside -max $result_out_max $result_out
set_output_delay {*}$core_outside -min 0 $result_out

# Management ring
set_input_delay {*}$ring_outside -max $ring_in_max $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max $ring_out_max $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Scan chains, the last one on the ring clock
set_input_delay {*}$core_outside -max $scan_in_max $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_out_max $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max $scan_in_max $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max $scan_out_max $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# Resets are asynchronous and meet a three-stage synchronizer in their own
# domain first, so each keeps a bound of one core period and no hold check.
# Their delay counts from the clock source, because the bound ignores clock
# latency and a reference pin would add the tree's delay to the arrival.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 709 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

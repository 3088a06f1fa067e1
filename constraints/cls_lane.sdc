# Lane partition constraints

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "cls_lane.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 709
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is 1 while shifting and 0 in functional mode
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The node memories have a typical view only, so they take twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Loads and drivers. On the top of 8303480 the north outputs drive up to
# 19.5 fF of wire before the top's first buffer, and a request key pin
# sized for 4 fF reached it at 132 ps of slew, so they are sized for 20.
set_load 4 [all_outputs]
set_load 20 [get_ports {req_* cfg_out_*}]
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set header_in [get_ports {hdr_valid hdr_src_ip* hdr_dst_ip* hdr_src_port* hdr_dst_port* hdr_vlan* hdr_ethertype* hdr_proto_dscp* hdr_inport_tcp* hdr_flags* hdr_len*}]
set header_out [get_ports hdr_ready]
set result_in [get_ports res_ready]
set result_out [get_ports {res_valid res_hit res_ports* res_class* res_flags*}]
set north_in [get_ports {rst_n crd_a* crd_b* rsp_a_* rsp_b_* cfg_in_* scan_in*}]
set north_out [get_ports {req_* cfg_out_* scan_out*}]

# Lane budgets from the top's links, wires and clock tree. North pins reach
# top registers up to 350 um away. Repeated wire on the estimated layers costs
# about 1.05 ps/um at the slow corner (370 ps), and a top register needs 30 ps
# of setup and 20 ps for its clock skew, so outputs get 420. Inputs leave a top
# register (60 ps), cross the same wire and the merge multiplexer (40 ps), so
# they get 470.
#
# The south pins face the top's own ports through a port buffer and about
# 20 um of wire. Each crossing there also carries the 5% derate on the top's
# clock path to the lane's pin (about 285 ps at the slow corner) and on the
# reference register's (about 520 ps), with no reconvergence credit for a
# port. Measured on the top of ec830a0 against the lane's own slack, the top
# took 25 to 30 ps more than the old budgets on the header inputs, 32 to 34 ps
# on the result outputs and 47 ps on res_ready. The result outputs get 490,
# the most that the lane meets with its paths as they stand. res_ready gets
# 480, since the ready register's input also needs hold delay (below). On
# the top of 8303480 the header inputs still took 12.8 ps more than the
# lane's own slack at 370 ps, so they get 385. The top's remaining share is
# listed as a miss.
# The tester gets 3 ns on every port while shifting.
if {$mode eq "shift"} {
    lassign {3000 3000 3000 3000 3000 3000} header_in_max header_out_max result_in_max result_out_max north_in_max north_out_max
} else {
    lassign {385 340 480 490 470 420} header_in_max header_out_max result_in_max result_out_max north_in_max north_out_max
}

# Hold on the south inputs. The top times its ports from the mean clock
# arrival at its registers, but a lane register's clock comes through the
# top's tree as well, 313 ps after the pin at the fast corner, and its late
# derate of 5% moves the capture edge 16 ps past that reference. The port
# buffer and wire in the top's margin add little at the fast corner, and
# flat timing reads hold inside a partition up to 6 ps worse than the
# partition alone. So the header inputs must hold 15 ps after the
# reference. On the top of ec830a0, res_ready missed hold by 1.9 ps with only
# its port buffer, where the lane kept 17.9 ps at 0, so it needs about 20 ps:
# the budget asks 10 ps and the repair's own hold margin adds the rest, on
# the ready registers' inputs alone.
set header_in_min [expr {$mode eq "shift" ? 0 : -15}]
set result_in_min [expr {$mode eq "shift" ? 0 : -10}]

# Header link
set_input_delay {*}$outside -max $header_in_max $header_in
set_input_delay {*}$outside -min $header_in_min $header_in
set_output_delay {*}$outside -max $header_out_max $header_out
set_output_delay {*}$outside -min 0 $header_out

# Result link
set_input_delay {*}$outside -max $result_in_max $result_in
set_input_delay {*}$outside -min $result_in_min $result_in
set_output_delay {*}$outside -max $result_out_max $result_out
set_output_delay {*}$outside -min 0 $result_out

# Bank, credit, configuration, reset and scan pins on the north edge
set_input_delay {*}$outside -max $north_in_max $north_in
set_input_delay {*}$outside -min 0 $north_in
set_output_delay {*}$outside -max $north_out_max $north_out
set_output_delay {*}$outside -min 0 $north_out

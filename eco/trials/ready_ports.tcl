# Routed edit of the result link's ready ports on the top (run record
# Register map decode as a change to the routed top, Trial of the ready
# ports)
#
# Sign-off of the top of 9d60404 reads setup on res2_ready at -40.1 ps with
# two hold buffers and +10.3 ps of hold at the fast corner, and hold on
# res3_ready at -3.2 ps with none and -8.9 ps of setup. This trial takes
# the second hold buffer off res2_ready and puts one SLVT BUFx2 before lane
# 3's res_ready pin, then legalizes, reroutes and fills. With
# eco/trials/tap_at_pin.patch on flow/respin_top.tcl, revision 1's taps then
# take ready at the lanes' pins.
#
# Runs in a folder of its own whose build/cls_top/11_final.odb is the top's
# final database, and writes build/cls_top/11_final.def (for sign-off's
# slack group) and 11_final_ready.odb there. Run with the layout tool
# (tools/README.rst), DESIGN_NAME=cls_top and NUM_CORES=4. The instance
# names are those of the top of 9d60404.

source flow/common.tcl
source flow/eco_edits.tcl
read_db build/cls_top/11_final.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach name {hold149502 input80233} {
    if {[$block findInst $name] eq "NULL"} {
        error "ready trial: no $name, so this is not the top of 9d60404"
    }
}
remove_fillers
global_route -start_incremental

# res2_ready: take out the second of its two hold buffers
remove_buffers hold149502

# res3_ready: one buffer before the lane's pin
set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins u_lane3/res_ready] \
    -buffer_name ready_hold -net_name ready_hold]
set nets [legalize_changed [list [get_full_name $buffer]]]
lappend nets [[[$block findInst [get_full_name $buffer]] findITerm A] getNet]
lappend nets [[[$block findInst u_lane2] findITerm res_ready] getNet]
reroute_nets [lsort -unique $nets] build/cls_top/ready_drc.rpt
filler_placement $filler_cells
global_connect
write_def build/cls_top/11_final.def
write_db build/cls_top/11_final_ready.odb
puts "ready trial: wrote build/cls_top/11_final.def and 11_final_ready.odb"

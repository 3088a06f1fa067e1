# Routed edit of the result link's ready inputs
#
# The routed repair sizes each ready input's hold buffers against its own
# timing of the port budgets. Sign-off counts those budgets from its own
# reference register (run record Register map decode as a change to the
# routed top), and on the top read res2_ready with one hold buffer more than
# its hold needs and res3_ready with one too few. The level's setting
# ready_hold_buffers gives, for each input that this stage changes, the
# hold buffers found between the input's buffer and the lane's pin and the
# number to leave there. The stage takes off the buffers nearest the lane,
# or puts SLVT BUFx2 cells in ahead of the lane's pin, legalizes the new
# cells with every other cell held and routes the touched nets again. It
# stops where an input holds another number of buffers than the setting
# says, which is the case on its own output.

source flow/common.tcl
source flow/eco_edits.tcl
puts "ports: $design"
if {![info exists ready_hold_buffers]} {
    puts "ports: $design sets no ready_hold_buffers"
    exit 1
}
load_stage_corners 10_decode
set ::clock_tree_built 1
time_on_wires $results/10_decode.spef
set block [ord::get_db_block]

# The lane pin that an input port feeds, and the buffers between them from
# the lane's side: the hold buffers, then the input's own buffer
proc ready_chain {port} {
    set block [ord::get_db_block]
    if {![regexp {^res([0-9]+)_ready$} $port -> lane]} {
        error "ports: $port is not a ready input"
    }
    set pin [[$block findInst u_lane$lane] findITerm res_ready]
    set net [$pin getNet]
    set buffers {}
    for {set depth 0} {[llength [$net getBTerms]] == 0} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$depth > 8 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] ||
            [llength [$net getITerms]] != 2} {
            error "ports: $port reaches its lane through other cells than single buffers"
        }
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    if {[[lindex [$net getBTerms] 0] getName] ne $port || ![llength $buffers]} {
        error "ports: $port is not buffered on its way to lane $lane"
    }
    list $pin [lrange $buffers 0 end-1] [lindex $buffers end]
}

proc port_slack {port} {
    set setup [find_timing_paths -from [get_ports $port] -path_delay max -scenes slow -group_path_count 1]
    set hold [find_timing_paths -from [get_ports $port] -path_delay min -scenes fast -group_path_count 1]
    format "setup %.1f ps, hold %.1f ps" [get_property $setup slack] [get_property $hold slack]
}

# Check every input first, so that a wrong one changes nothing
set edits {}
dict for {port counts} $ready_hold_buffers {
    lassign $counts found wanted
    lassign [ready_chain $port] pin holds input
    if {[llength $holds] != $found} {
        puts "ports: $port has [llength $holds] hold buffers, not $found"
        exit 1
    }
    lappend edits [list $port $pin $holds $wanted]
    puts "ports: $port before the edit: $found hold buffers, [port_slack $port]"
}

global_route -start_incremental
set touched {}
set added {}
foreach edit $edits {
    lassign $edit port pin holds wanted
    set lane_pin [get_pins [get_full_name [get_cells [[$pin getInst] getName]]]/res_ready]
    set removed [lrange $holds 0 [expr {[llength $holds] - $wanted - 1}]]
    if {[llength $removed]} {
        remove_buffers {*}[lmap inst $removed { $inst getName }]
    }
    for {set count [llength $holds]} {$count < $wanted} {incr count} {
        set name ready_hold_[string map {_ready {}} $port]_$count
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $lane_pin -buffer_name $name -net_name $name]
        lappend added [get_full_name $buffer]
    }
    lappend touched [$pin getNet]
    puts "ports: $port now has $wanted hold buffers"
}
foreach net [legalize_changed $added] {
    lappend touched $net
}
reroute_nets [lsort -unique $touched] $results/ports_drc.rpt

# Time the result on its own extraction
extract_routed_wires $results/10_ports.spef
dict for {port counts} $ready_hold_buffers {
    puts "ports: $port after the edit: [port_slack $port]"
}
report_tns > $results/ports_tns.txt
report_wns > $results/ports_wns.txt
report_worst_slack -max >> $results/ports_wns.txt
report_worst_slack -min >> $results/ports_wns.txt
puts [read [set channel [open $results/ports_wns.txt]]]
close $channel

save_stage 10_ports

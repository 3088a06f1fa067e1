# Clock tree and repair

source flow/common.tcl
source flow/clock_feed.tcl
puts "cts: $design"

# Legalize, with the clock buffers on fed rail stretches where the level
# asks for it
proc place_clock_buffers {} {
    global clock_feed_reach strap_pitch
    set moved {}
    if {[info exists clock_feed_reach]} {
        set moved [feed_clock_buffers $clock_feed_reach $strap_pitch 10.0]
    }
    detailed_placement
    release_clock_buffers $moved
}
load_stage_corners 6_placed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the memories' clock pins off the clock nets. The tree builder would put
# them on a tree of their own, clocked well ahead of the registers, which
# costs hold buffers on every memory input. Hardened blocks stay, so that the
# tree allows for their own insertion delay.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $memory_masters} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
        set clock [clock_port $iterm]
        if {$clock eq ""} continue
        lappend macro_clocks [list $iterm $clock]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] memory clock pins wait for the register tree"

# Estimate clock wires on M5, where the tree is routed
estimate_parasitics -placement
set_wire_rc -clock -layer M5

# Build the level's own trunk where it has one. The tree builder then grows
# trees below the taps and from the other clocks' ports, and leaves the
# trunk as it stands. A clock gate drives its six registers or fewer
# itself, since a tree of its own would put a root buffer behind every gate.
set tree_nets {}
if {[info exists clock_trunk] && $clock_trunk} {
    set tree_nets [build_clock_trunk]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            if {$port ne "NULL" && [$port getName] ne $clock_pin} {
                lappend tree_nets [[$port getNet] getName]
            }
        }
    }
    puts "cts: trees below [llength $tree_nets] nets"
}

# Build the trees
clock_tree_synthesis {*}[expr {[llength $tree_nets] ? [list -clk_nets $tree_nets] : {}}] \
    -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_slew $cts_max_slew

# Find each clock's leaf nets, those that reach register clock pins through
# no clock gate
set leaves [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} continue
    set clock [clock_port $pin 0]
    if {$clock eq ""} continue
    if {![dict exists $leaves $clock $net]} {
        lassign [$driver getLocation] x y
        dict set leaves $clock $net [list $x $y]
    }
}

# Give each memory clock pin a buffer of its own beside the nearest leaf
# buffer of its clock, on the same parent net or one the level lifts it to,
# so that its large pin load slows no register's edge
set db [ord::get_db]
set count 0
foreach entry $macro_clocks {
    lassign $entry iterm clock
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set distance 0
    dict for {net spot} [dict get $leaves $clock] {
        lassign $spot leaf_x leaf_y
        set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $span < $distance} {
            set best $net
            set distance $span
        }
    }
    foreach pin [$best getITerms] {
        if {[$pin isOutputSignal]} {
            set leaf [$pin getInst]
        }
    }
    set parent [[$leaf findITerm A] getNet]
    for {set level 0} {$level < $memory_clock_lift} {incr level} {
        set driver ""
        foreach pin [$parent getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
        set parent [[$driver findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] memory_clock_buffer_$count]
    set net [odb::dbNet_create $block memory_clock_net_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [$leaf getLocation] leaf_x leaf_y
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$buffer getName] beside [$leaf getName]"
    incr count
}
place_clock_buffers

# Time ports against the tree, with scan_en free so that the shift paths
# get hold repair too
set ::clock_tree_built 1
time_on_wires placement
unset_case_analysis [get_ports scan_en]
report_clock_skew > $results/cts_skew.txt
run_hook cts_skew

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
place_clock_buffers
check_placement
check_macros
set_case_analysis 0 [get_ports scan_en]

# Report
estimate_parasitics -placement
report_clock_skew >> $results/cts_skew.txt
report_tns > $results/cts_tns.txt
report_wns > $results/cts_wns.txt
report_worst_slack -max >> $results/cts_wns.txt
report_worst_slack -min >> $results/cts_wns.txt
report_worst_paths $results/cts_worst_paths.txt 5
report_design_area > $results/cts_area.txt
puts [read [set channel [open $results/cts_wns.txt]]]
close $channel

save_stage 7_cts

# Scan chain stitching

source flow/common.tcl
puts "scan_stitch: $design"
load_stage 5_spares

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops by clock. A synchronizer's stages stay together and in
# order, so that no chain ends on a first stage and no stage but the last
# drives a foreign flop.
set units [dict create]
set lost 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[regexp {sync\.stage\[[12]\]} $name]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
        puts "scan_stitch: no clock port found for $name"
        incr lost
        continue
    }
    set members [list $inst]
    if {[regexp {^(.*sync\.stage\[)0(\].*)$} $name -> head tail]} {
        foreach stage {1 2} {
            set next [$block findInst "$head$stage$tail"]
            if {$next eq "NULL"} {
                puts "scan_stitch: synchronizer stage $head$stage$tail is missing"
                exit 1
            }
            lappend members $next
        }
    }
    lassign [$inst getLocation] x y
    dict lappend units $clock [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members]
}
if {$lost} {
    exit 1
}
dict for {clock list} $units {
    set flops 0
    foreach unit $list {
        incr flops [llength [lindex $unit 2]]
    }
    puts "scan_stitch: $flops scan flops on $clock"
}

# Cut units, already in chain order, into pieces of nearly equal flop count
proc cut_units {ordered pieces} {
    set total 0
    foreach unit $ordered {
        incr total [llength [lindex $unit 2]]
    }
    set result {}
    set current {}
    set count 0
    set piece 1
    foreach unit $ordered {
        lappend current $unit
        incr count [llength [lindex $unit 2]]
        if {$piece < $pieces && $count >= double($total) * $piece / $pieces} {
            lappend result $current
            set current {}
            incr piece
        }
    }
    lappend result $current
    return $result
}

# Order units in a U: out along one axis on the near half, back on the far half
proc u_order {list axis} {
    set across [expr {$axis == 0 ? 1 : 0}]
    set sorted [lsort -real -index $across $list]
    set half [expr {[llength $sorted] / 2}]
    set near [lsort -real -index $axis [lrange $sorted 0 [expr {$half - 1}]]]
    set far [lsort -real -decreasing -index $axis [lrange $sorted $half end]]
    return [concat $near $far]
}

# Connect a chain from a head net to an output port. A chain of odd length
# gets an inverter at its end, since every scan flop shifts out on QN, so
# that each chain passes its data through unchanged.
set scan_nets 0
proc stitch_chain {index clock head_net port_name ordered} {
    global block db scan_nets results chain_file
    set previous $head_net
    set length 0
    set last ""
    foreach unit $ordered {
        foreach flop [lindex $unit 2] {
            set scan_in [$flop findITerm SI]
            if {[$scan_in getNet] ne "NULL"} {
                $scan_in disconnect
            }
            $scan_in connect $previous
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_chain_${index}_net[incr scan_nets]]
                $output connect $net
            }
            set previous $net
            set last $flop
            incr length
        }
    }
    if {$length % 2} {
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_chain_${index}_end]
        set out [odb::dbNet_create $block scan_chain_${index}_out]
        [$inverter findITerm A] connect $previous
        [$inverter findITerm Y] connect $out
        lassign [$last getLocation] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        set previous $out
    }
    set port [$block findBTerm $port_name]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        if {[$old getName] eq $port_name} {
            $old rename scan_chain_${index}_head
        }
        remove_idle_net $old
    }
    $port connect $previous
    puts $chain_file "chain $index clock $clock length $length"
    puts "scan_stitch: chain $index on $clock, $length flops, ends at [$last getName]"
}

# Remove a net that drives nothing, with the cells that only fed it, such as
# the constant that the RTL puts on a scan output
proc remove_idle_net {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_idle_net $input
        }
    }
}

# Give a port a net if it has none
proc port_net {name} {
    global block
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_net]
        $port connect $net
    }
    return $net
}

set chain_file [open $results/scan_chains.txt w]
if {$design eq "cls_lane"} {
    # Eight chains in vertical strips, each down its west half from the north
    # edge, where the scan ports are, and back up its east half
    set strips [cut_units [lsort -real -index 0 [dict get $units clk]] 8]
    for {set chain 0} {$chain < 8} {incr chain} {
        set strip [lsort -real -index 0 [lindex $strips $chain]]
        set half [expr {[llength $strip] / 2}]
        set west [lsort -real -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set east [lsort -real -index 1 [lrange $strip $half end]]
        stitch_chain $chain clk [port_net "scan_in\[$chain\]"] "scan_out\[$chain\]" [concat $west $east]
    }
} else {
    # Chains 0 to 7 continue from the last lane's scan outputs through the
    # top's core flops, in horizontal strips from east to west, towards the
    # scan ports on the west edge
    set strips [cut_units [lsort -real -index 1 [dict get $units clk]] 8]
    set lane [$block findInst u_lane3]
    for {set chain 0} {$chain < 8} {incr chain} {
        set ordered [lsort -real -decreasing -index 0 [lindex $strips $chain]]
        set head [[$lane findITerm "scan_out\[$chain\]"] getNet]
        if {$head eq "NULL"} {
            puts "scan_stitch: u_lane3/scan_out\[$chain\] has no net"
            exit 1
        }
        stitch_chain $chain clk $head "scan_out\[$chain\]" $ordered
    }

    # Chain 8 holds the ring clock's flops, out from the west edge and back
    set ordered [u_order [dict get $units ring_clk] 0]
    stitch_chain 8 ring_clk [port_net "scan_in\[8\]"] "scan_out\[8\]" $ordered
}
close $chain_file

# Remove tie cells and nets that the scan outputs leave idle
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {!$loads} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scan_stitch: $removed idle tie cells removed"

# Stop on a scan flop left out of the chains
set open 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open
    }
}
if {$open} {
    puts "scan_stitch: $open scan flops are in no chain"
    exit 1
}

global_connect
check_supplies
save_stage 5_stitch

# Fragment change on the lane

source flow/respin_common.tcl
puts "respin: $design"
if {$design ne "cls_lane"} {
    puts "respin: this stage is for cls_lane"
    exit 1
}
load_base
load_timing
set block [ord::get_db_block]

# Find the flag registers and both copies of the port class IDs
set fragment_flop {flags_stage[6][0]$_DFF_P_}
set earlier_flop {flags_stage[5][0]$_DFF_P_}
set forced_fields {2 3}
set registers {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {$name eq $fragment_flop} {
        set fragment $inst
    } elseif {$name eq $earlier_flop} {
        set flag_stage5 $inst
    }
    foreach field $forced_fields {
        if {[regexp "^g_field\\\[$field\\\]\\.u_search\\.(class_id|hash_id)\\\[(\[0-7\])\\\]" $name -> copy bit]} {
            lappend registers [list $copy $field $bit $inst]
        }
    }
}
if {![info exists fragment] || ![info exists flag_stage5] || [llength $registers] != 32} {
    puts "respin: found [llength $registers] of 32 class ID registers, and not both fragment flags"
    exit 1
}
set registers [lsort -index 0 -decreasing $registers]

proc worst_slack {args} {
    set path [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {$path eq ""} {
        return [list "" ""]
    }
    list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
}

proc clock_pins {insts} {
    lmap inst $insts { pin_of $inst CLK }
}

proc registers_of {copy field} {
    global registers
    lmap register $registers {
        if {[lindex $register 0] ne $copy || [lindex $register 1] != $field} continue
        lindex $register 3
    }
}

set groups [list \
    [list "fragment flag, edge 5" [list $flag_stage5]] \
    [list "fragment flag, edge 6" [list $fragment]] \
    [list "source port class ID, key" [registers_of class_id 2]] \
    [list "destination port class ID, key" [registers_of class_id 3]] \
    [list "source port class ID, hash" [registers_of hash_id 2]] \
    [list "destination port class ID, hash" [registers_of hash_id 3]]]

# Time the base on extracted wires
extract_routed_wires $results/base.spef
set before {}
foreach group $groups {
    lappend before [worst_slack -from [clock_pins [lindex $group 1]]]
}
puts "respin: base timed"

# Place the hash gates first, the tightest on the base first, since the
# hash copies keep 49 to 140 ps on the base and the key copies 240 or more
set registers [lsort -real -index 4 [lmap register $registers {
    linsert $register end [lindex [worst_slack -from [pin_of [lindex $register 3] CLK]] 0]
}]]
set registers [concat [lsearch -all -inline -index 0 $registers hash_id] [lsearch -all -inline -index 0 $registers class_id]]

# Group the free spares by cluster
set clusters [dict create]
foreach spare [free_spares] {
    lassign $spare cluster kind inst
    dict set clusters $cluster place [center $inst]
    dict lappend clusters $cluster $kind $inst
}

proc take {cluster kind} {
    global clusters
    set cells [dict get $clusters $cluster $kind]
    dict set clusters $cluster $kind [lrange $cells 1 end]
    lindex $cells 0
}

proc has {cluster kind} {
    global clusters
    expr {[dict exists $clusters $cluster $kind] && [llength [dict get $clusters $cluster $kind]]}
}

proc nearest_clusters {point} {
    global clusters
    set order {}
    dict for {cluster info} $clusters {
        lappend order [list [distance $point [dict get $info place]] $cluster]
    }
    lmap entry [lsort -integer -index 0 $order] { lindex $entry 1 }
}

proc nearest_spare {kind point} {
    foreach cluster [nearest_clusters $point] {
        if {[has $cluster $kind]} {
            return [take $cluster $kind]
        }
    }
    puts "respin: no free $kind left"
    exit 1
}

# Put each scan input below a buffer tree back on the register's net, or
# behind a spare inverter where the tree inverts it
proc keep_scan_inputs {net buffer inverted} {
    foreach pin [[[$buffer findITerm Y] getNet] getITerms] {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        set name [[$pin getMTerm] getName]
        if {$name eq "SI"} {
            set source $net
            if {$inverted} {
                set inverter [nearest_spare INVx2 [center $inst]]
                set source [new_net respin_scan_[$inverter getName]]
                attach $inverter A $net
                attach $inverter Y $source
            }
            move_load $pin $source
            puts "respin: scan input of [$inst getName] kept on [$source getName]"
        } elseif {$name eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
            keep_scan_inputs $net $inst [expr {$inverted ^ [string match INV* $master]}]
        }
    }
}

# Force both copies at each register's output. A register holds the class
# bit and drives its complement on QN, so class 0 is forced as QN | fragment.
# The gate of each bit is an OA21 whose B pin a NAND2 of the same cluster
# holds high, else a NOR2 with an inverter, else an AO21. It goes where it
# lengthens the way to the loads least, and near the loads rather than the
# register, since the spares drive long wires more weakly than the registers.
# A hash gate goes only to a cluster whose spare flop is free or already
# copies the flag for one hash gate, and that flop drives its flag input.
global_route -start_incremental
set gates {}
set fragment_pins {}
set hash_copies [dict create]
foreach register $registers {
    lassign $register copy field bit inst
    set output [$inst findITerm QN]
    set net [$output getNet]
    set loads {}
    foreach load [$net getITerms] {
        if {$load eq $output || [scan_load $load]} continue
        lappend loads $load
    }
    set recipe ""
    set cost ""
    dict for {candidate info} $clusters {
        if {$copy eq "hash_id" && ([dict exists $hash_copies $candidate]
            ? [llength [lsearch -all -index 7 $gates $candidate]] >= 2 : ![has $candidate SDFHx1])} continue
        if {[has $candidate OA21x2] && [has $candidate NAND2x1]} {
            set kind oa21
        } elseif {[has $candidate NOR2x1] && [has $candidate INVx2]} {
            set kind nor2
        } elseif {[has $candidate AO21x1]} {
            set kind ao21
        } else {
            continue
        }
        set place [dict get $info place]
        set detour 0
        set after 0
        foreach load $loads {
            set way [distance $place [center [$load getInst]]]
            set detour [expr {max($detour, [distance [center $inst] $place] + $way - [distance [center $inst] [center [$load getInst]]])}]
            set after [expr {max($after, $way)}]
        }
        if {$cost eq "" || 2 * $detour + $after < $cost} {
            set cost [expr {2 * $detour + $after}]
            set cluster $candidate
            set recipe $kind
        }
    }
    if {$recipe eq ""} {
        puts "respin: no free spare left for $copy $field bit $bit"
        exit 1
    }
    set forced [new_net respin_${copy}_${field}_$bit]
    foreach load $loads {
        move_load $load $forced
    }

    # Keep the scan chain on the register's own value. A moved buffer that
    # also leads to a flop's scan input would shift the forced value (the
    # scan flush of the first respin lost chains 5 and 6 so).
    foreach load $loads {
        set master [[[$load getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            keep_scan_inputs $net [$load getInst] [string match INV* $master]
        }
    }
    switch $recipe {
        oa21 {
            set gate [take $cluster OA21x2]
            set high [take $cluster NAND2x1]
            set one [new_net respin_one_${copy}_${field}_$bit]
            attach $high Y $one
            attach $gate A1 $net
            attach $gate B $one
            attach $gate Y $forced
            lappend fragment_pins [list $gate A2]
        }
        ao21 {
            set gate [take $cluster AO21x1]
            attach $gate A1 $net
            attach $gate A2 $net
            attach $gate Y $forced
            lappend fragment_pins [list $gate B]
        }
        nor2 {
            set first [take $cluster NOR2x1]
            set gate [take $cluster INVx2]
            set between [new_net respin_nor_${copy}_${field}_$bit]
            attach $first A $net
            attach $first Y $between
            attach $gate A $between
            attach $gate Y $forced
            lappend fragment_pins [list $first B]
        }
    }
    set own_copy ""
    if {$copy eq "hash_id"} {
        if {![dict exists $hash_copies $cluster]} {
            dict set hash_copies $cluster [take $cluster SDFHx1]
        }
        set own_copy [dict get $hash_copies $cluster]
    }
    lappend gates [list $gate $copy $field $bit $recipe [llength $loads] [distance [center $gate] [center $inst]] $cluster $own_copy]
    puts "respin: $copy\[$bit\] of field $field through [$gate getName] ($recipe), [llength $loads] loads moved"
}

# Register the flag again in spare flops beside the gates, because the edge
# 6 flag is a single-strength flop 60 to 100 um away and the hash paths have
# little slack. Each copy takes the edge 5 flag's QN, so its own QN is the
# edge 6 flag. The one or two hash gates of a cluster take the copy of
# their own cluster, while the key gates of a cluster share one. A copy that
# drove three gates besides its scan link read 120 ps from clock to QN, and
# one 12 to 17 um from its single gate still missed by 11 to 15 ps.
proc copy_cost {flop point} {
    set arrival [get_property [pin_of $flop CLK] arrival_max_rise]
    set link [[[$flop findITerm QN] getNet] getWire]
    set link_length [expr {$link eq "NULL" ? 0 : [$link getLength]}]
    expr {$arrival + 1.5 * [microns [expr {[distance $point [center $flop]] + $link_length}]]}
}

# Take the copy flop with the earliest clock, weighed against its wires,
# among the free ones of the eight clusters nearest a point. A spare flop's
# QN gains about 1.5 ps for each um of wire that it drives, its scan link
# included, while the clocks of nearby spares differ by 10 ps at most.
proc copy_flop {point} {
    global clusters
    set best ""
    foreach cluster [lrange [lmap cluster [nearest_clusters $point] { if {![has $cluster SDFHx1]} continue; set cluster }] 0 7] {
        set flop [lindex [dict get $clusters $cluster SDFHx1] 0]
        set cost [copy_cost $flop $point]
        if {$best eq "" || $cost < $best_cost} {
            set best $cluster
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        puts "respin: no free SDFHx1 left"
        exit 1
    }
    take $best SDFHx1
}

set sharing {}
dict for {cluster flop} $hash_copies {
    lappend sharing [lsearch -all -index 8 $gates $flop]
}
foreach cluster [lsort -unique [lmap gate $gates { if {[lindex $gate 1] ne "class_id"} continue; lindex $gate 7 }]] {
    lappend sharing [lmap index [lsearch -all -index 7 $gates $cluster] { if {[lindex $gates $index 1] ne "class_id"} continue; set index }]
}

set copies {}
set copy_inputs {}
foreach members $sharing {
    set x 0
    set y 0
    foreach index $members {
        lassign [center [lindex $gates $index 0]] gate_x gate_y
        incr x $gate_x
        incr y $gate_y
    }
    set middle [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    set flop [lindex $gates [lindex $members 0] 8]
    if {$flop eq ""} {
        set flop [copy_flop $middle]
    }
    set flag [[$flop findITerm QN] getNet]
    foreach index $members {
        lassign [lindex $fragment_pins $index] gate pin
        attach $gate $pin $flag
    }
    lappend copies [list $flop [join [lsort -unique [lmap index $members { lindex $gates $index 1 }]] +] [llength $members]]
    lappend copy_inputs $flop
    puts "respin: fragment copy [$flop getName] drives [llength $members] gates"
}

# Carry a net to its loads through spare repeaters, so that no stretch
# is longer than reach. A single BUFx4 over the whole trunk (290 um) left
# four branch buffers 0.39 ns of input slew, against 0.32 ns allowed.
proc repeat_to {net driver loads reach prefix {depth 0}} {
    set near {}
    set far {}
    foreach load $loads {
        if {$depth >= 4 || [distance [center $driver] [center $load]] <= $reach} {
            lappend near $load
        } else {
            lappend far $load
        }
    }
    foreach load $near {
        attach $load A $net
    }
    if {![llength $far]} return
    lassign [center $driver] x0 y0
    set x 0
    set y 0
    foreach load $far {
        lassign [center $load] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set x [expr {$x / [llength $far]}]
    set y [expr {$y / [llength $far]}]
    set span [distance [list $x0 $y0] [list $x $y]]
    set step [expr {$span > $reach ? double($reach) / $span : 1.0}]
    set point [list [expr {round($x0 + $step * ($x - $x0))}] [expr {round($y0 + $step * ($y - $y0))}]]
    set repeater [nearest_spare BUFx4 $point]
    set next [new_net ${prefix}_[$repeater getName]]
    attach $repeater A $net
    attach $repeater Y $next
    puts "respin: [$repeater getName] repeats [$net getName] toward [llength $far] loads"
    repeat_to $next $repeater $far $reach $prefix [expr {$depth + 1}]
}

# Drive the copies' data from the edge 5 flag through spare buffers: one
# beside the flag, and one beside each group of up to four copies
set source [[$flag_stage5 findITerm QN] getNet]
set root [nearest_spare BUFx4 [center $flag_stage5]]
attach $root A $source
set trunk [new_net respin_fragment_trunk]
attach $root Y $trunk
set waiting $copy_inputs
set branch 0
set branch_buffers {}
while {[llength $waiting]} {
    set far [lindex [lsort -integer -decreasing -index 0 [lmap flop $waiting { list [distance [center $root] [center $flop]] $flop }]] 0 1]
    set group [lrange [lmap entry [lsort -integer -index 0 [lmap flop $waiting { list [distance [center $far] [center $flop]] $flop }]] { lindex $entry 1 }] 0 3]
    set waiting [lmap flop $waiting { if {$flop in $group} continue; set flop }]
    set x 0
    set y 0
    foreach flop $group {
        lassign [center $flop] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
    }
    set middle [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    set buffer [nearest_spare BUFx4 $middle]
    set leaf [new_net respin_fragment_branch_$branch]
    attach $buffer Y $leaf
    lappend branch_buffers $buffer
    foreach flop $group {
        use_flop $flop $leaf
    }
    puts "respin: [$buffer getName] drives the data of [llength $group] fragment copies"
    incr branch
}
repeat_to $trunk $root $branch_buffers [expr {round(120 * [[ord::get_db_block] getDbUnitsPerMicron])}] respin_fragment_trunk
protect_used

# Reconnect by metal and fill
set violations [reroute]
lassign [measure_wires] longest longest_net unrouted
fill_and_check

# Time the change on extracted wires
extract_routed_wires $results/12_respin.spef
lset groups 1 [list "fragment flag, edge 6 (spare copies)" [lmap entry $copies { lindex $entry 0 }]]
set after {}
foreach group $groups {
    lappend after [worst_slack -from [clock_pins [lindex $group 1]]]
}
set gate_pins [lmap gate $gates { pin_of [lindex $gate 0] Y }]
set through [worst_slack -through $gate_pins]
report_checks -path_delay max -through $gate_pins -format full_clock_expanded \
    -fields {capacitance slew fanout} > $results/12_respin_worst_path.txt

# Write the report
set dbu [$block getDbUnitsPerMicron]
set channel [open $results/12_respin_report.txt w]
puts $channel "Fragment change on $design, slow corner, extracted wires"
puts $channel ""
puts $channel [format "%-38s %9s %9s  %s" "Paths from" "base ps" "respin ps" "worst endpoint of the respin"]
foreach group $groups old $before new $after {
    puts $channel [format "%-38s %9s %9s  %s" [lindex $group 0] [lindex $old 0] [lindex $new 0] [lindex $new 1]]
}
puts $channel [format "%-38s %9s %9s  %s" "any path through the forcing gates" "" {*}$through]
puts $channel ""
puts $channel "New paths through each forcing gate"
puts $channel [format "  %-8s %-5s %-3s %-18s %-5s %5s %8s %9s  %s" copy field bit gate kind loads "um away" "slack ps" "endpoint"]
foreach gate $gates {
    lassign $gate inst copy field bit recipe loads distance
    lassign [worst_slack -through [pin_of $inst Y]] slack endpoint
    puts $channel [format "  %-8s %-5d %-3d %-18s %-5s %5d %8s %9s  %s" $copy $field $bit [$inst getName] $recipe $loads [microns $distance] $slack $endpoint]
}
puts $channel ""
puts $channel "New paths into and out of each fragment copy"
puts $channel [format "  %-18s %-9s %5s %12s %12s" flop copies gates "into D ps" "from CLK ps"]
foreach entry $copies {
    lassign $entry flop copy count
    puts $channel [format "  %-18s %-9s %5d %12s %12s" [$flop getName] $copy $count \
        [lindex [worst_slack -to [pin_of $flop D]] 0] [lindex [worst_slack -from [pin_of $flop CLK]] 0]]
}
puts $channel ""
puts $channel "Spare cells used: [llength $used]"
foreach name [lsort -dictionary [lmap inst $used { $inst getName }]] {
    set inst [$block findInst $name]
    lassign [center $inst] x y
    puts $channel [format "  %-18s %-22s %8s %8s" $name [[$inst getMaster] getName] [microns $x] [microns $y]]
}
puts $channel ""
puts $channel [format "Touched nets: %d, longest wire %.1f um (%s), unrouted %d" [llength $touched] $longest $longest_net [llength $unrouted]]
puts $channel "Router violations after the reroute: $violations"
close $channel
puts [read [set channel [open $results/12_respin_report.txt]]]
close $channel

# Write the layout and the netlists
write_respin {}
write_respin_logic

if {[llength $unrouted] || $violations} {
    puts "respin: [llength $unrouted] touched nets unrouted and $violations router violations"
    exit 1
}
puts "respin: wrote $results/12_respin_report.txt"

# Bus hops of the band

source flow/common.tcl
puts "hops: $design"
load_stage 6_placed
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of a list of instances, in um
proc centre {insts} {
    global dbu
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $insts]
    return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Worst setup slack from or to a list of instances
proc worst {direction insts} {
    set cells [get_cells [lmap inst $insts {$inst getName}]]
    set path [find_timing_paths $direction $cells -path_delay max -group_path_count 1]
    return [get_property $path slack]
}

# Collect the banks' queue registers, where each request hop ends
set queues {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_bank\[([0-9]+)\]\.u_bank\.g_entry} $name -> bank] && [[$inst getMaster] isSequential]} {
        dict lappend queues $bank $inst
    }
}
set banks [dict map {bank insts} $queues {centre $insts}]

set report $results/hops.txt
set channel [open $report w]
puts $channel [format "%-12s %10s %10s %12s %12s" branch "lane (um)" "bank (um)" "to stage" "from stage"]
foreach lane {0 1 2 3} {
    set lane_inst [$block findInst u_lane$lane]
    set pins {}
    foreach iterm [$lane_inst getITerms] {
        if {[string match req_* [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    set pin_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
    set pin_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
    foreach branch {west east} {
        set pattern "g_lane\\\[$lane\\\].u_req_$branch*"
        set stage_cells {}
        foreach inst [$block getInsts] {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                lappend stage_cells $inst
            }
        }
        set stage [centre $stage_cells]
        set far 0.0
        dict for {bank place} $banks {
            set column [expr {$bank / 2}]
            set west [expr {$column <= 2 * $lane}]
            if {($branch eq "west") == $west} {
                set far [expr {max($far, [distance $stage $place])}]
            }
        }
        set registers [lmap inst $stage_cells {expr {[[$inst getMaster] isSequential] ? $inst : [continue]}}]
        set into [worst -to $registers]
        set out [worst -from $registers]
        puts $channel [format "%-12s %10.0f %10.0f %9.1f ps %9.1f ps" "lane$lane $branch" \
            [distance [list $pin_x $pin_y] $stage] $far $into $out]
    }
}
close $channel
puts [read [set channel [open $report]]]
close $channel

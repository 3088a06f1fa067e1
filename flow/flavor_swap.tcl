# Threshold voltage swaps on the last setup misses

# Name the faster flavor of a cell, or nothing. The flavors share their
# layout but for the implant, so a swap needs no new placement or wire.
proc faster_flavor {master} {
    foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$slow $master]} {
            return [string range $master 0 end-[string length $slow]]$fast
        }
    }
    return ""
}

# Worst hold slack through an instance's output pins at the fast corner,
# and for a register at its data input too, whose hold time the swap changes
proc output_hold_slack {inst} {
    set worst ""
    set checks {}
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        lappend checks -through $pin
    }
    if {[get_property $inst is_sequential]} {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[get_property $pin is_clock]} continue
            lappend checks -to $pin
        }
    }
    foreach {option pin} $checks {
        set path [find_timing_paths $option $pin -path_delay min -scenes fast -group_path_count 1]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Swap the cells of each path that misses the setup margin at the slow
# corner to a faster flavor, one cell at a time, the slowest stage first,
# and take a swap back where it breaks the hold margin at the fast corner
proc close_by_flavor {setup_margin hold_margin rounds} {
    set swapped 0
    set undone 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
            -group_path_count 1000 -endpoint_path_count 1]
        if {![llength $paths]} break
        set tried 0
        foreach path $paths {
            # Rank the path's cells by their stage delay
            set stages {}
            set previous ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {$previous ne "" && [get_property $pin direction] eq "output"} {
                    set inst [get_cells -of_objects $pin]
                    if {![get_property $inst is_macro] && ![get_property $inst is_hierarchical]} {
                        lappend stages [list [expr {$arrival - $previous}] $inst]
                    }
                }
                set previous $arrival
            }
            # Try the capturing register last, whose setup time falls too
            set capture [get_cells -of_objects [get_property $path endpoint]]
            if {$capture ne "" && ![get_property $capture is_macro] && ![get_property $capture is_hierarchical]} {
                lappend stages [list -1 $capture]
            }
            foreach stage [lsort -real -decreasing -index 0 $stages] {
                set inst [lindex $stage 1]
                set master [get_property $inst ref_name]
                set faster [faster_flavor $master]
                if {$faster eq "" || [get_lib_cells */$faster] eq ""} continue
                replace_cell [get_full_name $inst] $faster
                set hold [output_hold_slack $inst]
                if {$hold ne "" && $hold < $hold_margin} {
                    replace_cell [get_full_name $inst] $master
                    incr undone
                    continue
                }
                incr swapped
                incr tried
                break
            }
        }
        puts "flavor: round $round, [llength $paths] ends under the setup margin, $tried swaps"
        if {!$tried} break
    }
    puts "flavor: $swapped cells swapped to a faster flavor, $undone swaps taken back for hold"
}

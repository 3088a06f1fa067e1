# Routed timing edits

# Delay of a buffer on its worst hold path at a corner, with that path's slack
proc hold_share {inst scene} {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set path [find_timing_paths -through $output -path_delay min -scenes $scene -group_path_count 1]
    if {$path eq ""} {
        return ""
    }
    set input_arrival ""
    set output_arrival ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_cells -of_objects $pin] ne $inst} continue
        if {[get_property $pin direction] eq "input"} {
            set input_arrival [get_property $point arrival]
        } else {
            set output_arrival [get_property $point arrival]
        }
    }
    if {$input_arrival eq "" || $output_arrival eq ""} {
        return ""
    }
    list [get_property $path slack] [expr {$output_arrival - $input_arrival}]
}

# Remove the hold buffers on paths within a setup margin, one at a time,
# wherever every hold path through the buffer keeps the hold margin and a
# guard at both corners without it. The repair put most of them in at the
# tree and at global routing, on estimated wires. Returns the nets whose
# wires must be routed again.
proc trim_hold_buffers {setup_margin hold_margin guard} {
    set block [ord::get_db_block]

    # Name the hold buffers on the paths first, since removal changes the graph
    set names {}
    set paths [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
        -group_path_count 5000 -endpoint_path_count 1]
    puts "hold trim: [llength $paths] ends within $setup_margin of a setup miss"
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[string match hold* $name] && $name ni $names} {
                lappend names $name
            }
        }
    }

    set removed 0
    set kept 0
    set loads {}
    foreach name $names {
        set db_inst [$block findInst $name]
        if {$db_inst eq "NULL" || ![string match BUF* [[$db_inst getMaster] getName]]} continue
        set inst [get_cells $name]

        # Keep the buffer unless both corners hold without it
        set keep 0
        foreach scene {fast slow} {
            set share [hold_share $inst $scene]
            if {$share eq ""} continue
            lassign $share slack delay
            if {$slack - $delay < $hold_margin + $guard} {
                set keep 1
            }
        }
        if {$keep} {
            incr kept
            continue
        }

        # Remove it, and remember a load to find the joined net by
        set load ""
        foreach iterm [[[$db_inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set load [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
                break
            }
        }
        remove_buffers [list $name]
        if {[$block findInst $name] ne "NULL"} {
            puts "hold trim: $name could not be removed"
            continue
        }
        if {$load ne ""} {
            lappend loads $load
        }
        incr removed
    }
    puts "hold trim: $removed hold buffers removed, $kept kept for hold"

    # Return the joined nets, whose wires must be routed again
    set nets {}
    foreach load $loads {
        lassign $load inst_name pin_name
        set load_inst [$block findInst $inst_name]
        if {$load_inst eq "NULL"} continue
        set net [[$load_inst findITerm $pin_name] getNet]
        if {$net ne "NULL" && $net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}

# Next stronger buffer or inverter of the same flavor, or nothing
proc stronger_master {master} {
    set steps {BUFx2 BUFx4f BUFx6f BUFx8 BUFx12f INVx1 INVx3 INVx5 INVx8 INVx11}
    if {![regexp {^((BUF|INV)x[0-9]+f?)_(ASAP7_75t_.*)$} $master -> size kind flavor]} {
        return ""
    }
    set chain [lsearch -all -inline -glob $steps ${kind}x*]
    foreach step $chain {
        if {[regexp {x([0-9]+)} $step -> strength] && [regexp {x([0-9]+)} $size -> own] && $strength > $own} {
            return ${step}_$flavor
        }
    }
    return ""
}

# Upsize the buffers and inverters that drive more than a load limit on each
# path within a setup margin at the slow corner, and take a change back where
# it breaks the hold margin at the fast corner. The routed repair leaves
# these paths alone where they end at a block's pin. Returns the changed
# instances.
proc upsize_late_drivers {setup_margin hold_margin load_limit} {
    set changed {}
    set undone 0
    set paths [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
        -group_path_count 5000 -endpoint_path_count 1]
    puts "sizing: [llength $paths] ends within $setup_margin of a setup miss"
    set names {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [get_cells -of_objects $pin]
            if {[get_property $inst is_hierarchical] || [get_property $inst is_macro]} continue
            set name [get_full_name $inst]
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    foreach name $names {
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set stronger [stronger_master $master]
        if {$stronger eq "" || [get_lib_cells */$stronger] eq ""} continue
        set output [get_pins -of_objects $inst -filter "direction == output"]
        set load [get_property [get_nets -of_objects $output] capacitance]
        if {$load eq "" || $load < $load_limit} continue
        replace_cell $name $stronger
        set hold [output_hold_slack $inst]
        if {$hold ne "" && $hold < $hold_margin} {
            replace_cell $name $master
            incr undone
            continue
        }
        lappend changed $name
    }
    puts "sizing: [llength $changed] drivers upsized, $undone taken back for hold"
    return $changed
}

# Route a list of nets again on the routed layout, then the nets of any
# violation the router leaves, twice more, and stop if some are left
proc reroute_nets {nets report} {
    global signal_layers
    lassign [split $signal_layers -] bottom top
    for {set round 0} {$round <= 2 && [llength $nets]} {incr round} {
        if {$round} {
            global_route -start_incremental
        }
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        file delete $report
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
            -output_drc $report -droute_end_iter 64 -or_seed 1 -verbose 1
        set names {}
        if {[file exists $report]} {
            set text [read [set channel [open $report]]]
            close $channel
            foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
                lappend names $name
            }
        }
        set nets {}
        foreach name [lsort -unique $names] {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
        puts "eco: routing round $round leaves [llength $nets] nets with violations"
    }
    if {[llength $nets]} {
        puts "eco: the router left violations on [llength $nets] nets"
        exit 1
    }
}

# Legalize the given instances with every other cell held, and return the
# nets on their pins
proc legalize_changed {names} {
    set block [ord::get_db_block]
    set moving [dict create]
    foreach name $names {
        dict set moving $name 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set nets {}
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# Nets with a load whose slew at the slow corner is over a limit, among the
# nets over a load, since a net with little capacitance cannot break it
proc late_slew_nets {limit load_floor} {
    set block [ord::get_db_block]
    set nets {}
    foreach net [get_nets *] {
        set load [get_property $net capacitance]
        if {$load eq "" || $load < $load_floor} continue
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "output" && [get_property $pin slew_max] > $limit} {
                lappend nets [$block findNet [get_full_name $net]]
                puts "slew: [get_full_name $net], [format %.1f [get_property $pin slew_max]] ps at [get_full_name $pin]"
                break
            }
        }
    }
    return $nets
}

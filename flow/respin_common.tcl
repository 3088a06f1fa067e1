# Metal-only respin procs

source flow/common.tcl

# The change spends the setup reserves that the base keeps for it
unset -nocomplain setup_reserves

# Read the base's routed level, and write everything under build/respin
proc load_base {} {
    global design results
    set base $results/11_final.odb
    if {![file exists $base]} {
        puts "respin: $base is missing, so the base must be routed first"
        exit 1
    }
    set results build/respin/$design
    file mkdir $results
    read_db $base
    puts "respin: read $base"
}

# Time the level as routed, on the slow corner's libraries. A block is
# timed by its respin's view.
proc load_timing {} {
    global block_views corner
    set blocks $block_views
    set block_views {}
    read_libraries
    set block_views $blocks
    foreach block $blocks {
        set view build/respin/$block/${block}_$corner.lib
        if {![file exists $view]} {
            puts "respin: $view is missing, so the respin of $block must come first"
            exit 1
        }
        read_liberty $view
    }
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

proc plain {name} {
    string map {\\ {}} $name
}

proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {value} {
    format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_of {inst pin} {
    get_pins [get_full_name [get_cells [$inst getName]]]/$pin
}

# A load is a scan load when it is a scan input, or a buffer or inverter
# whose own loads are all scan loads (hold buffers on the chain)
proc scan_load {iterm {depth 0}} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
    }
    set inst [$iterm getInst]
    if {$depth > 4 || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return 0
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    foreach load [[$output getNet] getITerms] {
        if {$load ne $output && ![scan_load $load [expr {$depth + 1}]]} {
            return 0
        }
    }
    return 1
}

# List the free spares as {cluster kind inst}. A spare is free while every
# data input sits on its cluster's tie net and its output drives nothing
# but a scan chain. A free flop must also be clocked from the core clock
# and sit in a chain, since the respin keeps its clock and chain links.
proc free_spares {} {
    set spares {}
    set skipped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_([0-9]+)_([0-9]+)$} [$inst getName] -> cluster index]} continue
        set free 1
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$net eq "NULL"} continue
                foreach load [$net getITerms] {
                    if {$load ne $iterm && ![scan_load $load]} {
                        set free 0
                    }
                }
            } elseif {[$mterm getName] ni {CLK SE SI}} {
                if {$net eq "NULL" || ![string match spare_*_zero [$net getName]]} {
                    set free 0
                }
            }
        }
        set kind [lindex [split [[$inst getMaster] getName] _] 0]
        if {$free && [[$inst getMaster] isSequential]} {
            set chained [expr {[[$inst findITerm SI] getNet] ne "NULL" && [[$inst findITerm QN] getNet] ne "NULL"}]
            if {!$chained || [clock_port [$inst findITerm CLK]] ne "clk"} {
                incr skipped
                continue
            }
        }
        if {$free} {
            lappend spares [list $cluster $kind $inst]
        }
    }
    puts "respin: [llength $spares] free spare cells, $skipped spare flops off the core clock or the chains"
    return $spares
}

# Connect a spare's pin to a net, clearing the spare's dont_touch for the edit
set used {}
set touched {}
proc attach {inst pin net} {
    global used touched
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        if {$old ni $touched} {
            lappend touched $old
        }
    }
    $iterm connect $net
    if {$inst ni $used} {
        lappend used $inst
    }
    if {$net ni $touched} {
        lappend touched $net
    }
}

proc new_net {name} {
    global touched
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend touched $net
    return $net
}

# Move a load pin to another net
proc move_load {iterm net} {
    global touched
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    foreach changed [list $old $net] {
        if {$changed ni $touched} {
            lappend touched $changed
        }
    }
}

# Give a spare flop its data. Its clock, scan enable, scan input and output
# net stay, so that it keeps its clock leaf and its place in the chain, and
# the output net gains the new loads beside the next scan input.
proc use_flop {inst data} {
    global touched
    attach $inst D $data
    set output [[$inst findITerm QN] getNet]
    if {$output ni $touched} {
        lappend touched $output
    }
    return $output
}

# Restore dont_touch on the used spares
proc protect_used {} {
    global used
    foreach inst $used {
        $inst setDoNotTouch 1
    }
}

# Reroute the touched nets and count the router's violations. The router
# also rips up neighbours, and where it leaves a violation on one of them,
# that net's wires go too and the router runs again, up to two more rounds.
proc reroute {} {
    global touched
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set violations [route_touched]
    for {set round 1} {$violations && $round <= 2} {incr round} {
        set block [ord::get_db_block]
        global_route -start_incremental
        set nets {}
        foreach name [violation_nets] {
            set net [$block findNet $name]
            if {$net eq "NULL" || $net in $nets} continue
            lappend nets $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        puts "respin: round $round reroutes [llength $nets] nets with violations"
        set violations [route_touched]
    }
    return $violations
}

# Route what lacks wires and count the router's violations
proc route_touched {} {
    global results signal_layers
    lassign [split $signal_layers -] bottom top
    file delete $results/route_drc.rpt
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $results/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
    set violations 0
    if {[file exists $results/route_drc.rpt]} {
        set violations [regexp -all -line {^\s*violation type:} [read [set channel [open $results/route_drc.rpt]]]]
        close $channel
    }
    puts "respin: $violations router violations after the reroute"
    return $violations
}

# Nets that the router's last report names
proc violation_nets {} {
    global results
    set text [read [set channel [open $results/route_drc.rpt]]]
    close $channel
    set names {}
    foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
        lappend names $name
    }
    lsort -unique $names
}

# Measure the touched nets: longest wire and nets left without a wire
proc measure_wires {} {
    global touched
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set longest 0
    set longest_net ""
    set unrouted {}
    foreach net $touched {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend unrouted [$net getName]
            continue
        }
        set length [expr {[$wire getLength] / double($dbu)}]
        if {$length > $longest} {
            set longest $length
            set longest_net [$net getName]
        }
    }
    list $longest $longest_net $unrouted
}

# Fill and check the layout. Every site is filled in the base already, so
# the fill must find nothing to do.
proc fill_and_check {} {
    global filler_cells
    filler_placement $filler_cells
    check_placement
    global_connect
    check_supplies
}

# Write the layout, the netlists and the GDS, with the blocks' respin GDS
proc write_respin {gds_blocks} {
    global results tap_cell filler_cells platform block_views
    write_db $results/12_respin.odb
    write_def $results/12_respin.def
    write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $results/12_respin.v
    set gds_files [lmap flavor {R L SL} { string cat $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds }]
    set gds_files [concat $gds_files $gds_blocks]
    write_gds -tech $platform/KLayout/asap7.lyt -cells $gds_files -allow_empty {fakeram.*} \
        {*}[expr {[llength $block_views] ? [list -blocks $block_views] : {}}] $results/12_respin.gds
    puts "respin: wrote $results/12_respin.odb, .def, .v and .gds"
}

# Write the logic for the equivalence check last, since it takes cells out.
# The used spares are renamed first, because the logic netlist drops every
# cell whose name starts with spare_.
proc write_respin_logic {} {
    global used results
    foreach inst $used {
        $inst rename respin_[$inst getName]
    }
    write_logic_netlist $results/12_respin_logic.v
}

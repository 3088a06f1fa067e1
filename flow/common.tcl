# Layout flow settings

set design $::env(DESIGN_NAME)
set platform $::env(FLOW_HOME)/platforms/asap7
set results build/$design
file mkdir $results
set_thread_count $::env(NUM_CORES)

# Corner of the session
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set corner_tag [dict get {slow SS fast FF typical TT} $corner]

# Cells and technology
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }]
set flavors {RVT LVT SLVT}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_low {TIELOx1_ASAP7_75t_R L}

# Flops and their scan twins
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# Fillers and decaps of every flavor, since each row takes its neighbours' implant
set filler_cells {}
foreach flavor {R L SL} {
    foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$flavor
    }
}

# Cells that repair must not use, as in synthesis, but the scan flops may
# change size now
set dont_use {DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL* *x1p*_ASAP7* *xp*_ASAP7*}

# Level settings
source flow/$design.tcl
set memory_masters [lsearch -all -inline $macro_masters fake*]

# Read libraries of one corner, into a named timing corner if given
proc read_libraries {{which ""}} {
    global platform flavors macro_masters block_views corner
    set name [expr {$which eq "" ? $corner : $which}]
    set tag [dict get {slow SS fast FF typical TT} $name]
    set option [expr {$which eq "" ? {} : [list -corner $which]}]
    foreach flavor $flavors {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty {*}$option [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_*.lib*]
        }
    }
    foreach master $macro_masters {
        read_liberty {*}$option $platform/lib/NLDM/$master.lib
    }
    foreach block $block_views {
        read_liberty {*}$option build/$block/${block}_$name.lib
    }
}

# Read the technology, cells and macros
proc read_layouts {} {
    global platform tech_lef cell_lefs macro_masters block_views
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
    foreach block $block_views {
        read_lef build/$block/$block.lef
    }
}

# Read the constraints and stop on a name that matches nothing
proc read_constraints {} {
    global design results platform dont_use
    set ::env(SIGNOFF_MODE) func
    set log $results/sdc_read.log
    log_begin $log
    read_sdc constraints/$design.sdc
    log_end
    set text [read [set channel [open $log]]]
    close $channel
    set misses [regexp -all -line {^\[WARNING STA-[0-9]+\].* not found} $text]
    if {$misses} {
        puts "flow: $misses constraint names match nothing, see $log"
        exit 1
    }
    run_hook constraints
    keep_reserves
    source $platform/setRC.tcl
    if {[info exists ::signal_rc_layer]} {
        set_wire_rc -signal -layer $::signal_rc_layer
    }
    set_dont_use $dont_use
}

# Keep the setup reserves that a planned metal-only change needs on its
# paths, by a maximum delay of the period less the reserve from each group
# of registers. Sign-off's constraints have no such bound.
proc keep_reserves {} {
    if {![info exists ::setup_reserves]} return
    set period [get_property [get_clocks $::clock_pin] period]
    foreach {pattern reserve} $::setup_reserves {
        set_max_delay [expr {$period - $reserve}] -from [get_cells $pattern]
    }
}

# Time on the given parasitics: "placement", "global_routing" or a SPEF.
# Port budgets count from the register nearest the mean clock arrival, which
# the constraints pick when they are read, so they are read again once the
# wires are annotated. Read before the wires, the pick fell on registers up
# to 30 ps from the mean at the slow corner (the top of dc2f15d), and the
# flow then timed the ports against another reference than sign-off's.
proc time_on_wires {parasitics} {
    foreach pass {wires constraints} {
        if {$parasitics in {placement global_routing}} {
            estimate_parasitics -$parasitics
        } else {
            read_spef $parasitics
        }
        if {$pass eq "wires"} {
            read_constraints
            set_propagated_clock [all_clocks]
        }
    }
}

# Load the database of an earlier stage
proc load_stage {name} {
    global results
    read_db $results/$name.odb
    read_libraries
    read_constraints
}

# Load a stage with the slow and fast corners, for hold repair after the tree
proc load_stage_corners {name} {
    global results
    read_db $results/$name.odb
    define_corners slow fast
    read_libraries slow
    read_libraries fast
    read_constraints
}

# Run the tool's own steps for a stage, where the tools provide them
proc run_hook {name} {
    set hook tools/hooks/$name.tcl
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

# Stop on an endpoint or port without timing. Scan inputs that are not yet
# stitched have no net and are the only gaps allowed.
proc check_constraints {} {
    global results
    set report $results/check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops > $report
    set text [read [set channel [open $report]]]
    close $channel
    set open_inputs 0
    foreach inst [[ord::get_db_block] getInsts] {
        set scan_input [$inst findITerm SI]
        if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
            incr open_inputs
        }
    }
    set gaps {}
    set listed 0
    foreach line [split $text \n] {
        if {[regexp {^\[(INFO|WARNING) } $line]} {
            continue
        }
        if {[regexp {^Warning: There (is|are) ([0-9]+) unconstrained endpoint} $line -> verb count]} {
            set listed $count
        } elseif {[regexp {^Warning} $line] || ([string trim $line] ne "" && ![string match */SI [string trim $line]])} {
            lappend gaps $line
        }
    }
    if {[llength $gaps] || $listed != $open_inputs && $listed != 0} {
        puts "flow: the constraints leave gaps, see $report"
        exit 1
    }
    puts "flow: constraints complete, $open_inputs scan inputs wait for stitching"
}

# Follow a clock pin back through clock gates and buffers to its port, or
# through buffers alone
proc clock_port {iterm {through_gates 1}} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && !$through_gates} {
            return ""
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Stop on a supply pin left open
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    puts "flow: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    if {$open} {
        puts "flow: $open supply pins are open"
        exit 1
    }
}

# Stop on a macro outside the die, off the grid, overlapping or unfixed
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set bad 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "flow: macro $name is not fixed"
            incr bad
        }
        if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
            puts "flow: macro $name leaves the die"
            incr bad
        }
        lassign [$inst getOrigin] ox oy
        if {$ox % $grid || $oy % $grid} {
            puts "flow: macro $name is off the manufacturing grid"
            incr bad
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                puts "flow: macros $name and $other overlap"
                incr bad
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {$bad} {
        exit 1
    }
}

# Extract the routed wires and time on them. Timing goes on with the
# parasitics that it had until a SPEF is read (a routed lane read -29.1 ps
# on placement estimates right after extraction, and -15.2 ps once the
# extraction was read back), so the extraction is written and read again,
# and the port budgets are read again on it.
proc extract_routed_wires {file} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $file
    time_on_wires $file
}

# Write the stage's database, and a DEF for checks and pictures
proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
    puts "flow: wrote $results/$name.odb"
}

# Write the logic alone for the equivalence check. The spares read and drive
# nothing, and the scan outputs, which carry functional data once stitched,
# are left out on both sides, since the check holds scan_en at 0. A net that
# loses its driver with the spare flops, which sit in the chains, is tied low.
proc write_logic_netlist {file} {
    global tap_cell tie_low filler_cells
    set block [ord::get_db_block]
    set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
    }
    foreach port [$block getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            odb::dbBTerm_destroy $port
        }
    }
    set ties 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
        set loads 0
        set driven 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driven 1
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads && !$driven} {
            set tie [odb::dbInst_create $block $tie_master logic_tie_$ties]
            [$tie findITerm [lindex $tie_low 1]] connect $net
            incr ties
        }
    }
    puts "flow: $ties nets left without a driver by the spares are tied low"
    write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $file
}

# Report the worst setup paths with their logic depth
proc report_worst_paths {file count} {
    global results
    set full $results/worst_paths_full.txt
    report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format full > $full
    set text [read [set channel [open $full]]]
    close $channel
    set channel [open $file w]
    puts $channel [format "%-9s %-6s %s" slack depth "start -> end"]
    foreach block [lrange [split [string map {"Startpoint: " \x01} $text] \x01] 1 end] {
        regexp {^(\S+)} $block -> start
        regexp {Endpoint: (\S+)} $block -> end
        regexp {(-?[0-9.]+)\s+slack} $block -> slack
        set launch [string range $block 0 [string first "data arrival time" $block]]
        set cells {}
        foreach {line inst} [regexp -all -inline -line {[\^v] (\S+)/\S+ \(} $launch] {
            if {$inst ni [list $start $end] && $inst ni $cells} {
                lappend cells $inst
            }
        }
        set depth [llength $cells]
        puts $channel [format "%-9s %-6d %s -> %s" $slack $depth $start $end]
    }
    close $channel
}

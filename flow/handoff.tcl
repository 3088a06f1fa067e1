# Hand-off views of a level

source flow/common.tcl

# Hand off sign-off's constraints alone. The setup reserves for the
# metal-only change are the layout's own bounds, and revision 1 spends them.
unset -nocomplain setup_reserves

set source $::env(HANDOFF_SOURCE)
set out $::env(HANDOFF_OUT)
puts "handoff: $design from $source at the $corner corner"
foreach input [list $source [file rootname $source].gds] {
    if {![file exists $input]} {
        puts "handoff: $input does not exist"
        exit 1
    }
}

# Write the procs' scratch files beside the views, never into the level's
# build folder, which a layout run may be using
file mkdir $out
set results $out

# Read the database and the corner's libraries. A level with blocks reads
# their views of the same revision, from the folder that the make target
# names, in place of those in build/.
read_db $source
set blocks $block_views
set block_views {}
read_libraries
set block_folder build
if {[info exists ::env(HANDOFF_BLOCKS)]} {
    set block_folder $::env(HANDOFF_BLOCKS)
}
foreach block $blocks {
    read_liberty $block_folder/$block/${block}_$corner.lib
}

# Extract the routed wires. The SPEF beside the database was extracted in
# the final stage's slow session, so every corner extracts its own instead.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "handoff: extraction failed: $message"
    exit 1
}
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# Time without port drivers, which the view would count into every arc
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
file delete $results/sdc_read.log
write_timing_model -cell_name $design -library_name ${design}_$corner $out/${design}_$corner.lib
puts "handoff: wrote $out/${design}_$corner.spef and $out/${design}_$corner.lib"

# Report each clock's insertion delay, the mean arrival at the level's own
# registers that the port budgets count from, with the port drivers
unset ::env(SDC_NO_DRIVERS)
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    set name [get_property $clock name]
    puts [format "handoff: %s insertion delay %.1f ps at the %s corner" $name [mean_clock_arrival $name] $corner]
}
if {$corner ne "slow"} {
    exit
}

# Write the layout view. Each blockage is clipped to the outline, since a
# blockage past the edge shorts every wire that the level above brings to
# the pins there, and a layer that the level shares with the level above is
# blocked only where the level routes on it.
write_abstract_lef -bloat_occupied_layers $out/$design.lef
set shared [expr {[info exists abstract_blockages] ? $abstract_blockages : {}}]
set text [read [set channel [open $out/$design.lef]]]
close $channel
set kept {}
set in_blockage 0
set skipping 0
foreach line [split $text \n] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set in_blockage 1
    } elseif {$in_blockage && [regexp {^\s*END\s*$} $line]} {
        set in_blockage 0
        set skipping 0
    } elseif {$in_blockage && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set skipping [dict exists $shared $layer]
        if {$skipping} {
            lappend kept $line
            foreach box [dict get $shared $layer] {
                lappend kept "     RECT  [join $box { }] ;"
            }
            continue
        }
    } elseif {$in_blockage && !$skipping && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        set x0 [expr {max($x0, 0)}]
        set y0 [expr {max($y0, 0)}]
        set x1 [expr {min($x1, $width)}]
        set y1 [expr {min($y1, $height)}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        set line "${indent}RECT  $x0 $y0 $x1 $y1 ;"
    }
    if {!$skipping} {
        lappend kept $line
    }
}
set channel [open $out/$design.lef w]
puts -nonewline $channel [join $kept \n]
close $channel

# Write the netlist and copy the layout
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $out/$design.v
file copy -force [file rootname $source].gds $out/$design.gds

# Write the constraints of each mode with the port drivers that sign-off
# assumes. Each mode's file restates every constraint of the one before, so
# reading them in turn leaves nothing of the earlier mode.
proc count_bound {args} {
    incr ::bounds_given
}
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    set ::bounds_given 0
    trace add execution set_max_delay enter count_bound
    read_sdc constraints/$design.sdc
    trace remove execution set_max_delay enter count_bound
    set_propagated_clock [all_clocks]
    write_sdc $out/${design}_$mode.sdc

    # Check that the file bounds no path beyond what the constraints give
    set channel [open $out/${design}_$mode.sdc]
    set bounds_written [regexp -all -line {^\s*set_max_delay\M} [read $channel]]
    close $channel
    if {$bounds_written != $::bounds_given} {
        puts "handoff: FAIL ${design}_$mode.sdc holds $bounds_written maximum delays, the constraints give $::bounds_given"
        exit 1
    }
    puts "handoff: ${design}_$mode.sdc holds $bounds_written maximum delays, as the constraints give"
}
puts "handoff: wrote the abstract, the netlist, the layout and the constraints of both modes to $out"

# Abstract of a hardened level

source flow/common.tcl
puts "abstract: $design at the $corner corner"

# Time without port drivers, which the view would count into every arc
set ::env(SDC_NO_DRIVERS) 1
load_stage $abstract_source
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[file exists $results/$abstract_source.spef]} {
    time_on_wires $results/$abstract_source.spef
} else {
    time_on_wires placement
}

# One timing view a session, so that each corner keeps its own delays
write_timing_model -cell_name $design -library_name ${design}_$corner $results/${design}_$corner.lib

# Clip each blockage rectangle to the outline. The abstract bloats a layer
# over every shape on it, a pin that juts past the edge too, and a blockage
# past the edge shorts each wire that the level above brings to the pins there.
proc clip_blockages {lines} {
    set width ""
    set clipped {}
    set in_blockage 0
    foreach line $lines {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set in_blockage 1
        } elseif {$in_blockage && [regexp {^\s*END\s*$} $line]} {
            set in_blockage 0
        } elseif {$in_blockage && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            if {$width eq ""} {
                error "abstract: a blockage before the outline"
            }
            set x0 [expr {max($x0, 0)}]
            set y0 [expr {max($y0, 0)}]
            set x1 [expr {min($x1, $width)}]
            set y1 [expr {min($y1, $height)}]
            if {$x0 >= $x1 || $y0 >= $y1} continue
            set line "${indent}RECT  $x0 $y0 $x1 $y1 ;"
        }
        lappend clipped $line
    }
    return $clipped
}

# The layout view, once. A layer that the level shares with the level above
# is blocked only where the level routes on it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
    set text [read [set channel [open $results/$design.lef]]]
    close $channel
    set kept {}
    set skipping 0
    set in_blockage 0
    foreach line [split $text \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_blockage 1
        } elseif {$in_blockage && [regexp {^\s*END\s*$} $line]} {
            set in_blockage 0
            set skipping 0
        } elseif {$in_blockage && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set skipping [dict exists $abstract_blockages $layer]
            if {$skipping} {
                lappend kept $line
                foreach box [dict get $abstract_blockages $layer] {
                    lappend kept "     RECT  [join $box { }] ;"
                }
                continue
            }
        }
        if {!$skipping} {
            lappend kept $line
        }
    }
    set kept [clip_blockages $kept]
    set channel [open $results/$design.lef w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "abstract: shared layers blocked only where the level routes: [dict keys $abstract_blockages]"
}
puts "abstract: wrote $results/${design}_$corner.lib"

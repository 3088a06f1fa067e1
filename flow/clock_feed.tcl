# Clock buffers on fed rail stretches

# Find the feed points of a net's rails, the vias from M2 up
proc rail_feeds {net_name} {
    set block [ord::get_db_block]
    set feeds {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} continue
            lappend feeds [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $feeds
}

# List the stretches of a row that one net's feeds reach. A point is fed
# between two feeds no farther apart than the strap pitch, or within the
# reach of one feed.
proc fed_stretches {row_box feeds reach pitch} {
    lassign $row_box x0 y0 x1 y1
    set tolerance 20
    set xs {}
    foreach feed $feeds {
        lassign $feed x y
        if {$y >= $y0 - $tolerance && $y <= $y1 + $tolerance && $x >= $x0 - $tolerance && $x <= $x1 + $tolerance} {
            lappend xs $x
        }
    }
    set xs [lsort -integer -unique $xs]
    set stretches {}
    set previous ""
    foreach x $xs {
        lappend stretches [list [expr {$x - $reach}] [expr {$x + $reach}]]
        if {$previous ne "" && $x - $previous <= $pitch} {
            lappend stretches [list $previous $x]
        }
        set previous $x
    }
    return [merge_stretches $stretches $x0 $x1]
}

# Merge stretches and clip them to the row
proc merge_stretches {stretches x0 x1} {
    set merged {}
    foreach stretch [lsort -integer -index 0 $stretches] {
        lassign $stretch a b
        set a [expr {max($a, $x0)}]
        set b [expr {min($b, $x1)}]
        if {$a >= $b} continue
        if {[llength $merged] && $a <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($b, [lindex $merged end 1])}]
        } else {
            lappend merged [list $a $b]
        }
    }
    return $merged
}

# Keep what two lists of stretches share
proc common_stretches {first second} {
    set common {}
    foreach one $first {
        foreach other $second {
            set a [expr {max([lindex $one 0], [lindex $other 0])}]
            set b [expr {min([lindex $one 1], [lindex $other 1])}]
            if {$a < $b} {
                lappend common [list $a $b]
            }
        }
    }
    return $common
}

# Find the buffers and inverters that drive clock nets
proc clock_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend found $inst
            }
        }
    }
    return $found
}

# Move each clock buffer that stands outside the fed stretches to the
# nearest fed place within search um, fixed for the next legalization. A
# clock buffer draws about a hundred times a register's supply current, and
# between the node memories a row often meets the straps once: the lane of
# dc2f15d dropped 1.45% of the supply at a buffer 3.5 um past its only feed,
# against 0.5% outside the memory channels.
proc feed_clock_buffers {reach_um pitch_um search_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $dbu)}]
    set pitch [expr {round($pitch_um * $dbu)}]
    set search [expr {round($search_um * $dbu)}]
    set feeds [dict create VDD [rail_feeds VDD] VSS [rail_feeds VSS]]

    # Fed stretches and fixed cells of every row
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set fed [common_stretches \
            [fed_stretches $row_box [dict get $feeds VDD] $reach $pitch] \
            [fed_stretches $row_box [dict get $feeds VSS] $reach $pitch]]
        dict lappend rows [$box yMin] [list $row $row_box $fed]
    }
    set row_ys [lsort -integer [dict keys $rows]]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set moved {}
    set unplaced 0
    foreach inst [clock_buffers] {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set width [expr {[$box xMax] - $x}]
        set best ""
        set best_cost 0
        set near {}
        foreach row_y $row_ys {
            if {abs($row_y - $y) <= $search} {
                lappend near {*}[dict get $rows $row_y]
            }
        }
        # Try the cell's own row first, so that a fed cell stays
        set near [lsort -command [list by_distance $y] $near]
        foreach entry $near {
            lassign $entry row row_box fed
            lassign $row_box x0 y0 x1 y1
            set site [[$row getSite] getWidth]
            foreach stretch $fed {
                lassign $stretch a b
                if {$y0 == $y && $x >= $a && $x + $width <= $b} {
                    set best keep
                    break
                }
                # Take the nearest site in the stretch that holds the cell
                set first [expr {$x0 + (($a - $x0 + $site - 1) / $site) * $site}]
                set last [expr {$x0 + (($b - $width - $x0) / $site) * $site}]
                if {$first > $last} continue
                set spot [expr {min(max($x, $first), $last)}]
                set spot [expr {$x0 + (($spot - $x0) / $site) * $site}]
                if {$spot < $first} {
                    set spot $first
                }
                set clash 0
                if {[dict exists $taken $y0]} {
                    foreach other [dict get $taken $y0] {
                        if {$spot < [lindex $other 1] && $spot + $width > [lindex $other 0]} {
                            set clash 1
                            break
                        }
                    }
                }
                if {$clash} continue
                set cost [expr {abs($spot - $x) + abs($y0 - $y)}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $row $spot $y0]
                    set best_cost $cost
                }
            }
            if {$best eq "keep"} break
        }
        if {$best eq "keep"} continue
        if {$best eq ""} {
            incr unplaced
            continue
        }
        lassign $best row spot row_y
        $inst setOrient [$row getOrient]
        $inst setLocation $spot $row_y
        $inst setPlacementStatus FIRM
        dict lappend taken $row_y [list $spot [expr {$spot + $width}]]
        lappend moved $inst
    }
    puts "clock_feed: [llength $moved] clock buffers moved to fed rail stretches, $unplaced found no fed place within $search_um um"
    return $moved
}

# Order rows by their distance from y
proc by_distance {y one other} {
    expr {abs([lindex $one 1 1] - $y) - abs([lindex $other 1 1] - $y)}
}

# Free the moved buffers again after legalization
proc release_clock_buffers {moved} {
    foreach inst $moved {
        $inst setPlacementStatus PLACED
    }
}

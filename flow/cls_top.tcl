# Top level layout settings

set macro_masters {fakeram_256x128 fakeram_256x64}
set block_views {cls_lane}

# The top is laid out from its base, the RTL without the ring stop's register
# map decode (eco/ring_decode.patch, reversed), and the decode stage then
# puts the decode into the routed layout with every other cell held
set layout_netlist build/cls_top/base/synth.v

# The ports stage then sets the hold buffers of two ready inputs to what
# sign-off's timing of the port budgets asks: res2_ready, with two, read
# -40.1 ps of setup and +10.3 ps of hold at the fast corner, and res3_ready,
# with none, -8.9 ps and -3.2 ps. Each entry is the number of hold buffers
# found and the number to leave.
set ready_hold_buffers {res2_ready {2 1} res3_ready {0 1}}
set final_source 10_ports

# Four lanes in a row with 11.7 um channels and 8 um of rows below them, the
# bank band above a 12 um channel. Lane origins are multiples of 0.432 um, so
# that both the site grid and the M5 tracks line up with the lane's own.
# The blocks take 173,000 um2 and the top's own cells about 19,000 once placed,
# which is 76% of the core.
set die_area {0 0 856.008 298.08}
set core_area {1.08 1.08 854.928 297.0}
set lane_x0 10.368
set lane_y0 8.1
set lane_pitch 211.68
set target_utilization 76

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# Bank band: the ring stop and bridge take the west end, then eight column
# groups. A group holds the even cross-product memory (mirrored), the two
# counter memories stacked and facing outward, and the odd cross-product
# memory, with each bank's logic in the channel that its pins face.
set band_west 44.064
set group_pitch 101.088
set bank_channel 19.98
set memory_top 295.92
set macro_halo 2.7

# Pins: the lanes' links on the south edge in lane order, under each lane's
# own pins, the core clock on the south edge in the channel between the two
# middle lanes, below the root of its trunk, and the ring, ring clock,
# resets and scan on the west edge
set west_pins {ring_clk rst_n ring_rst_n ring_* scan_*}
set clock_pin clk
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Supply grid
set rail_pitch 0.54
set strap_pitch 5.4
set m5_strap_width 0.12
set m6_strap_width 0.288
set m7_strap_width 0.544
set m7_strap_pitch 10.8

# Placement

# Estimate signal wires on M5. The top's nets are mostly long bus runs that the
# floorplan puts on M4 to M6, where the platform's average of all layers
# would charge them about 1.6 times their delay.
set signal_rc_layer M5
set place_density 0.45

# A second, incremental pass of global placement. The first left bank 0's
# region as it was first spread, with 1,438 nets spanning its channel against
# 16 in bank 2, and global routing overflowed there; the second pass brought
# them to 96 and the wire length down by 6.5%.
set place_passes 2
set setup_margin 0

# Repair as if area were cheap, since the top's core has room (37,000 um2
# free, 180% of its cells). At the default price the repair at global
# routing judged the band's hops out of reach, took fewer steps and left
# single-strength inverters driving 200 um of wire (163 and 196 ps each on
# lane 2's request to its west copy). It also closes every end within reach,
# and keeps the next tracks free beside long late nets.
set optimization_area_per_period 20
set optimization_close_reachable 1
set optimization_wide_late_nets 1

# The routed repair goes on while any round gains, and repairs slew with a
# tenth of the limit in hand: sign-off's extraction read 28 pins up to 72 ps
# over the 320 ps limit where the repair's own had them within it.
set routed_repair_effort high
set routed_slew_margin 10

# Placement regions. The band begins one channel north of the lanes with a
# row of logic under its memories: the merge of each lane under its response
# pins, and above that the branch stages. Each copy of a request stage sits
# on the line from its lane's request pins to the banks that it feeds, a
# little nearer the lane than midway, because the lane's side of a hop has
# less time than the bank's. A response stage sits the same way toward the
# far end of its branch. Each bank's logic takes the channel that its
# memories' pins face.
set band_channel 11.88
set merge_height 5.4

# Each merge keeps to the lowest ten rows of the merge row (36% full), so
# that the band's logic begins on the band's first row, 11.88 um north of
# the lanes. Spread over the whole row, its lowest cells stood up to 1.9 um
# higher, and the channel between the lanes and the band then measured
# 13.77 um against the 12 um limit.
set merge_fill_height 2.7

# The status node sits in the middle of the south margin, below the channel
# between lanes 1 and 2, where the plan reserves the spares of revision 1's
# sticky flop. The taps of the double-miss bit stand beside the lanes'
# result pins along that margin, so the carries, the clear and the read all
# stay in it. Left free, the placer put the node above lane 1, 143 um west
# of the middle, and the carry from lane 3 missed by 116 ps; in a region at
# the band's south edge the carries climbed the channel and the clear, which
# the node decodes, came down it, and both missed by 132 ps.
set status_width 30.0

# Revision 1 decodes the clear of its sticky bit from the status node's own
# decode of the chain register ahead of it, and adds five spare gates on the
# way to the sticky flop, so the paths from that register keep 250 ps of
# setup slack in the base. They kept 130 to 143 ps unaided, through
# single-strength inverters that drove 14 to 20 fF.
set setup_reserves {
    {g_link[2].u_link.out_*} 250
}
set bank_overhang 4.32
set stage_fraction 0.45
set region_fill 0.5

# Clock tree on LVT buffers, as in the lanes. The lanes' clock pins are sinks
# with the insertion delay that their timing views give.
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_max_slew 45
set cts_setup_margin 10

# Skew that the tree may spend on late paths. Without it the links from lane
# 0 to its result ports read -131 ps at global routing, against -114 ps on
# the band's hops with it.
set cts_useful_skew 60

# Bank memories beside the leaves, with the registers
set memory_clock_lift 0
set hold_margin 5

# Global routing keeps a quarter of each layer for the detailed router, but
# only a tenth of M6 and M7. The band's hops are long straight runs there,
# which detailed routing finishes easily, and with a quarter kept back they
# detoured up to five times their span around the full strip north of the
# lanes. The worst tenth of the nets by slack go first where routes compete.
set grt_adjustment 0.25
set grt_upper_layers M6-M7
set grt_upper_adjustment 0.10
set grt_critical_nets 10
set grt_setup_margin 5

# Faster flavors on the paths that miss or come within 5 ps of it, as in
# the lane, wherever hold keeps its margin
set flavor_setup_margin 5
set flavor_rounds 30

# Routed repair. Sign-off of the top of 7d44364 found 70 setup misses, most
# of them band responses behind chains of up to eight hold buffers (160 ps)
# that the repair had put in on estimated wires, while their hold slack at
# the fast corner was 60 to 150 ps. Buffers on paths within 30 ps of a
# setup miss go wherever both corners keep the hold margin and 3 ps more.
set hold_trim_setup_margin 30
set hold_trim_guard 3

# The routed repair leaves paths that end at a lane's pin as they are, and
# the top of 7d44364 kept seven of them at up to -45 ps, through chains of
# BUFx2 and BUFx3 driving 18 to 25 fF at 100 to 140 ps of slew. Buffers and
# inverters on paths within 10 ps of a miss that drive over 8 fF go one
# size up, wherever hold keeps its margin.
set sizing_setup_margin 10
set sizing_load_limit 8

# Sign-off of the top of cad2c55 read three loads of two nets over the
# 320 ps slew limit, up to 354 ps, after the routed repair's last routes
# had taken both nets round about (212 um for loads 110 um apart); the flow's
# own extraction read them at up to 377 ps and the repair counted none. The
# two nets routed again alone met the limit. Nets with a load that the
# extraction reads over 304 ps, 5% inside the limit, are routed again.
set slew_reroute_limit 304
set slew_reroute_load_floor 10

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Place the lanes, then the bank memories by their bank number
proc place_level_macros {} {
    global lane_x0 lane_y0 lane_pitch band_west group_pitch bank_channel memory_top
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        switch $master {
            cls_lane {
                if {![regexp {u_lane([0-9])} $name -> lane]} {
                    error "place_level_macros: no lane number in $name"
                }
                set x [expr {$lane_x0 + $lane * $lane_pitch}]
                place_macro -macro_name $name -location [list $x $lane_y0] -orientation R0 -exact
            }
            fakeram_256x128 -
            fakeram_256x64 {
                if {![regexp {g_bank\\?\[([0-9]+)} $name -> bank]} {
                    error "place_level_macros: no bank number in $name"
                }
                set group [expr {$bank / 2}]
                set odd [expr {$bank % 2}]
                set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
                set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
                set west [expr {$band_west + $group * $group_pitch}]
                set base [snap [expr {$memory_top - 84.0}] 0.27]
                if {$master eq "fakeram_256x128"} {
                    set x [expr {$odd ? $west + 2 * $width + 2 * $bank_channel : $west}]
                    set y $base
                    set orientation [expr {$odd ? "R0" : "MY"}]
                } else {
                    set x [expr {$west + $width + $bank_channel}]
                    set y [expr {$odd ? $base : ceil(($base + $height) / 0.27) * 0.27}]
                    set orientation [expr {$odd ? "MY" : "R0"}]
                }
                place_macro -macro_name $name -location [list [snap $x 0.054] $y] -orientation $orientation
            }
        }
    }
}

# Put each lane's link ports right under the lane's own pins, and the rest on the west edge
proc place_level_pins {} {
    global die_area west_pins clock_pin pin_layer_vertical pin_layer_horizontal
    set block [ord::get_db_block]
    lassign $die_area die_x0 die_y0 die_x1 die_y1
    set placed 0
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {![regexp {^(hdr|res)([0-3])_(.*)$} $name -> link lane rest]} continue
        set lane_pin [[$block findInst u_lane$lane] findITerm ${link}_$rest]
        if {$lane_pin eq "NULL"} {
            error "place_level_pins: u_lane$lane has no pin ${link}_$rest"
        }
        set box [$lane_pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_y0] -pin_size {0.024 0.4}
        incr placed
    }
    puts "floorplan: $placed link pins under their lanes"
    set x [trunk_root_x]
    place_pin -pin_name $clock_pin -layer $pin_layer_vertical -location [list $x $die_y0] -pin_size {0.024 0.4}
    puts [format "floorplan: %s on the south edge at x = %.3f um" $clock_pin $x]
    set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:*
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}

# Rails, M5 and M6 straps between the blocks, and M7 straps over the whole
# die that are the supply pins and meet the lanes' M6 straps
proc build_level_grid {} {
    global rail_pitch strap_pitch m5_strap_width m6_strap_width m7_strap_width m7_strap_pitch macro_halo
    define_pdn_grid -name core -voltage_domains CORE -pins M7
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $strap_pitch -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $strap_pitch -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.128 -pitch $m7_strap_pitch -offset 2.0 -extend_to_boundary
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

    define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid memories -layers {M4 M5}

    define_pdn_grid -name lanes -voltage_domains CORE -macro -cells cls_lane
    add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

    # The lanes' own M6 straps carry the supply under the M7 straps. The top's
    # M6 straps stop at the lanes, which leave M6 open north of their memories,
    # so that no strap lies over a lane's strap with vias of both grids on it.
    global lane_grid_blockages
    set lane_grid_blockages {}
    set block [ord::get_db_block]
    set m6 [[ord::get_db_tech] findLayer M6]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "cls_lane"} continue
        set box [$inst getBBox]
        lappend lane_grid_blockages [odb::dbObstruction_create $block $m6 \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Free M6 over the lanes again for the top's signal wires once the grid stands
proc after_level_grid {} {
    global lane_grid_blockages
    foreach blockage $lane_grid_blockages {
        odb::dbObstruction_destroy $blockage
    }
    puts "pdn: [llength $lane_grid_blockages] lane blockages on M6 removed after the grid"
}

# Give each group the combinational cells whose every load it already holds,
# with the pins of the blocks in seeds counted by the rule in pin_owner
proc claim_cones {owner_name pin_owner seeds} {
    upvar $owner_name owner
    set queue [concat [array names owner] $seeds]
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set cell [$driver getInst]
                    set master [$cell getMaster]
                    if {[info exists owner($cell)] || [$master isBlock] || [$master isSequential]} continue
                    set group [cone_owner $cell owner $pin_owner]
                    if {$group ne ""} {
                        set owner($cell) $group
                        lappend next $cell
                    }
                }
            }
        }
        set queue $next
    }
}

# The one group that holds every load of a cell, or nothing
proc cone_owner {cell owner_name pin_owner} {
    upvar $owner_name owner
    set group ""
    foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return ""
        }
        foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[info exists owner($inst)]} {
                set load_group $owner($inst)
            } else {
                set load_group [$pin_owner $load]
            }
            if {$load_group eq "" || ($group ne "" && $load_group ne $group)} {
                return ""
            }
            set group $load_group
        }
    }
    return $group
}

# A lane's response and credit inputs belong to its merge
proc lane_pin_owner {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^u_lane([0-9])$} [$inst getName] -> lane] && [regexp {^(rsp|crd)_} $pin]} {
        return merge$lane
    }
    return ""
}

# Centre of a box, as {x y} in microns
proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Mean x of the pins of a lane whose names match
proc pin_centre {inst pattern} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set sum [expr {$sum + [lindex [box_centre [$iterm getBBox]] 0]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# The edge of a memory that its signal pins are on, as an x in microns
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set sum [expr {$sum + [lindex [box_centre [$iterm getBBox]] 0]}]
        incr count
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    if {$sum / $count < $middle} {
        return [expr {[$box xMin] / 1000.0}]
    }
    return [expr {[$box xMax] / 1000.0}]
}

# Make an inclusive region with its group, and put the cells in it
proc make_region {name x0 y0 x1 y1 cells} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}] \
        [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}]
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $cells {
        $group addInst $inst
        if {[info exists ::region_members]} {
            puts $::region_members "$name [$inst getName]"
        }
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    puts [format "place: region %-11s %4d cells %6.1f um2 in %6.1f x %5.1f um at %6.1f %6.1f, %2.0f%% full" \
        $name [llength $cells] $area [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 \
        [expr {100 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}

# Hold each lane's branch stages and merge, and each bank's logic, in their
# places in the band
proc place_level_regions {} {
    global band_channel merge_height merge_fill_height status_width macro_halo bank_overhang stage_fraction region_fill core_area results
    set block [ord::get_db_block]

    # List each region's cells, for the layout target checks, which count
    # the band's logic by the regions that held it
    set ::region_members [open $results/regions.txt w]
    lassign $core_area core_x0 core_y0 core_x1 core_y1
    set widths {key 64 len 14 tag 4 a_row 8 b_row 8}

    # Group the registers by name, a request stage's by the copy they belong to
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {^g_lane\[([0-9])\]\.u_req_(west|east)\.([a-z_]+)\[([0-9]+)\]} $name -> lane branch field bit]} {
            if {[dict exists $widths $field]} {
                set pair [expr {$bit / [dict get $widths $field]}]
            } else {
                set pair [expr {$bit / 2}]
            }
            set owner($inst) copy$lane.$branch.$pair
        } elseif {[regexp {^g_lane\[([0-9])\]\.(g_parity\[[01]\]\.u_rsp|u_req)_(west|east)\.} $name -> lane - branch]} {
            set owner($inst) $branch$lane
        } elseif {[regexp {^g_lane\[([0-9])\]\.u_merge} $name -> lane]} {
            set owner($inst) merge$lane
        } elseif {[regexp {^g_bank\[([0-9]+)\]\.} $name -> bank]} {
            set owner($inst) bank$bank
            if {[[$inst getMaster] isBlock]} {
                lappend memories($bank) $inst
            }
        } elseif {[regexp {^u_lane([0-9])$} $name -> lane]} {
            set lanes($lane) $inst
        } elseif {[regexp {^u_status\.} $name]} {
            set owner($inst) status
        }
    }
    claim_cones owner lane_pin_owner [lmap lane [array names lanes] { set lanes($lane) }]
    foreach inst [array names owner] {
        if {![[$inst getMaster] isBlock]} {
            lappend cells($owner($inst)) $inst
        }
    }

    # Find the band's logic row, one channel north of the lanes
    set lanes_y1 0.0
    foreach lane [array names lanes] {
        set lanes_y1 [expr {max($lanes_y1, [[$lanes($lane) getBBox] yMax] / 1000.0)}]
    }
    set memory_y0 $core_y1
    foreach bank [array names memories] {
        foreach memory $memories($bank) {
            set memory_y0 [expr {min($memory_y0, [[$memory getBBox] yMin] / 1000.0)}]
        }
    }
    set row 0.27
    set merge_y0 [expr {$core_y0 + ceil(($lanes_y1 + $band_channel - $core_y0) / $row) * $row}]
    set stage_y0 [expr {$merge_y0 + $merge_height}]
    set bank_y0 [expr {$core_y0 + floor(($memory_y0 - $bank_overhang - $core_y0) / $row) * $row}]
    set stage_y1 [expr {$bank_y0 - $row}]
    puts [format "place: band from y = %.2f um, %.2f um north of the lanes" $merge_y0 [expr {$merge_y0 - $lanes_y1}]]

    # Put each bank in the channel between its memories' pin edges
    foreach bank [lsort -integer [array names memories]] {
        set edges [lsort -real [lmap memory $memories($bank) { pin_edge $memory }]]
        set x0 [lindex $edges 0]
        set x1 [lindex $edges end]
        make_region bank$bank $x0 $bank_y0 $x1 $core_y1 $cells(bank$bank)
        set bank_x($bank) [expr {($x0 + $x1) / 2}]
    }
    set banks [lsort -integer [array names bank_x]]
    set west_end $bank_x([lindex $banks 0])
    set east_end $bank_x([lindex $banks end])

    # Put each request copy toward its banks, each response stage toward the
    # end of its branch, and each merge under the lane's response pins
    foreach lane [lsort [array names lanes]] {
        set request [pin_centre $lanes($lane) req_*]
        foreach branch {west east} end [list $west_end $east_end] {
            foreach name [lsort [array names cells copy$lane.$branch.*]] {
                set pair [lindex [split $name .] end]
                set sum 0.0
                set count 0
                foreach bank $banks {
                    set group [expr {$bank / 2}]
                    set here [expr {$branch eq "west" ? $group <= 2 * $lane : $group > 2 * $lane}]
                    if {$bank / 4 == $pair && $here} {
                        set sum [expr {$sum + $bank_x($bank)}]
                        incr count
                    }
                }
                set target [expr {$count ? $sum / $count : $end}]
                stage_region $name [expr {$request + $stage_fraction * ($target - $request)}] $stage_y0 $stage_y1 $cells($name)
            }
            set name $branch$lane
            stage_region $name [expr {$request + $stage_fraction * ($end - $request)}] $stage_y0 $stage_y1 $cells($name)
        }
        set x [pin_centre $lanes($lane) rsp_*]
        make_region merge$lane [expr {$x - 10}] $merge_y0 [expr {$x + 10}] [expr {$merge_y0 + $merge_fill_height}] $cells(merge$lane)
    }

    # The status node in the middle of the south margin, in the rows below
    # the lanes' halos
    set middle [expr {($core_x0 + $core_x1) / 2}]
    set lanes_y0 $core_y1
    foreach lane [array names lanes] {
        set lanes_y0 [expr {min($lanes_y0, [[$lanes($lane) getBBox] yMin] / 1000.0)}]
    }
    set margin_y1 [expr {$core_y0 + floor(($lanes_y0 - $macro_halo - $core_y0) / $row) * $row}]
    make_region status [expr {$middle - $status_width / 2}] $core_y0 [expr {$middle + $status_width / 2}] $margin_y1 $cells(status)
    close $::region_members
    unset ::region_members
}

# A stage's region, centred on x in the band's logic row and as wide as its
# cells need at the band's fill
proc stage_region {name x y0 y1 cells} {
    global region_fill
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    set width [expr {$area / $region_fill / ($y1 - $y0)}]
    make_region $name [expr {$x - $width / 2}] $y0 [expr {$x + $width / 2}] $y1 $cells
}

# The top's area grew by about a quarter after the spares in the first routed
# pass (repair, hold buffers and the clock tree), so its spares are sized for
# 2.6% of the area at this stage
set level_spare_sizing 0.026

# The gaps between the band's column groups leave 5.6 um between the
# memories' halos, too narrow for a cluster five sites wide
set level_spare_columns 3

# Legalization moves a cluster's cells about 2 um from its spot, so the spots
# reach every free point within 11 um, against the 13 um of the spread target
set level_spare_reach 11.0

# Reserve spare clusters in the south margin for the double-miss status bit:
# one beside each lane's result pins for the first register stage, one in
# the middle under the status node for the sticky flop, and one halfway
# between each pair of them for the buffers that carry the bits.
proc level_spare_spots {block dbu} {
    set core [$block getCoreArea]
    set y [expr {[$core yMin] + round(0.27 * $dbu)}]
    set lanes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match u_lane* [$inst getName]]} continue
        set total 0
        set count 0
        foreach iterm [$inst getITerms] {
            if {![string match res_* [[$iterm getMTerm] getName]]} continue
            set box [$iterm getBBox]
            incr total [expr {([$box xMin] + [$box xMax]) / 2}]
            incr count
        }
        lappend lanes [expr {$total / $count}]
    }
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set stops [lsort -integer [concat $lanes [list $middle]]]
    set spots {}
    foreach x $stops next [lrange $stops 1 end] {
        lappend spots [list $x $y]
        if {$next ne ""} {
            lappend spots [list [expr {($x + $next) / 2}] $y]
        }
    }
    return $spots
}

# Clock trunk. The tree builder leaves the clock gates' outputs unbalanced
# below a trunk of its own (the gated registers came 40 to 80 ps after the
# others, and hold repair then put buffers on long paths), so the stock tree
# is grown from the pin for now.
source flow/clock_trunk.tcl
set clock_trunk 0

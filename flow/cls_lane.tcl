# Lane partition layout settings

set macro_masters {fakeram7_64x256}
set block_views {}

# Outline for 63% utilization. Synthesis gives 7,200 um2 of cells, the scan
# flops add 1,050, repair about 10% and the spares 2%, so about 9,300 um2 of
# cells and 12,450 of node memories need a core of 34,500 um2. That is 645 rows of 0.27 um by 3704 sites of 0.054 um, with a
# core four rows and twenty sites inside the die.
set die_area {0 0 200.016 174.15}
set core_area {1.08 1.08 198.936 173.07}
set target_utilization 63

# Routing layers
# Routing layers. M6 north of the memories is left to the top, whose buses
# run east and west there between the lanes' pins and the branch stages.
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6
set top_m6_from 152.28

proc block_level_layers {} {
    global die_area top_m6_from
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $die_area die_x0 die_y0 die_x1 die_y1
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
        [expr {round($die_x0 * $dbu)}] [expr {round($top_m6_from * $dbu)}] \
        [expr {round($die_x1 * $dbu)}] [expr {round($die_y1 * $dbu)}]
}

# Blockages of the abstract on the layers that the top shares
set abstract_blockages [dict create M6 [list [list 0 0 200.016 $top_m6_from]]]

# Node memories: two rows of four, each pair facing a shared channel
set memory_width 33.25
set memory_height 46.8
set pair_channel 14.04
set pair_gap 11.988
set row_gap 5.4
set south_band 49.95
set macro_halo 2.7

# Pins on the south edge carry the header and result links, those on the north
# edge the banks, credits, configuration, reset and scan.
set south_pins {hdr_* res_*}
set north_pins {req_* crd_* rsp_* cfg_* rst_n scan_*}
set clock_pin clk
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Supply grid
set rail_pitch 0.54
set strap_pitch 5.4
set m5_strap_width 0.12
set m6_strap_width 0.288

# Place each field's node memory in its slot. Fields 0 to 3 form the lower
# row and 4 to 7 the upper one, west to east. The first of a pair is
# mirrored so that its pins face its partner's across the channel.
proc place_level_macros {} {
    global core_area memory_width memory_height pair_channel pair_gap row_gap south_band
    lassign $core_area core_x0 core_y0 core_x1 core_y1
    set row_width [expr {4 * $memory_width + 2 * $pair_channel + $pair_gap}]
    set west [expr {$core_x0 + ($core_x1 - $core_x0 - $row_width) / 2}]
    set columns [list 0 \
        [expr {$memory_width + $pair_channel}] \
        [expr {2 * $memory_width + $pair_channel + $pair_gap}] \
        [expr {3 * $memory_width + 2 * $pair_channel + $pair_gap}]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
        set name [$inst getName]
        if {![regexp {g_field\\?\[([0-9]+)} $name -> field]} {
            error "place_level_macros: no field in $name"
        }
        set row [expr {$field / 4}]
        set column [expr {$field % 4}]
        set x [expr {$west + [lindex $columns $column]}]
        set y [expr {$core_y0 + $south_band + $row * ($memory_height + $row_gap)}]
        set x [expr {round($x / 0.054) * 0.054}]
        set y [expr {round($y / 0.27) * 0.27}]
        set orientation [expr {$column % 2 ? "R0" : "MY"}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        puts "floorplan: $name at $x $y $orientation"
    }
}

# Constrain the pins to their edges, with the clock in the middle of the north
# edge. The clock pin stands wholly inside the outline, as the others do.
proc place_level_pins {} {
    global die_area south_pins north_pins clock_pin pin_layer_vertical pin_layer_horizontal
    lassign $die_area die_x0 die_y0 die_x1 die_y1
    set middle [expr {round(($die_x0 + $die_x1) / 2 / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $clock_pin -layer $pin_layer_vertical -location [list $middle [expr {$die_y1 - 0.2}]] -pin_size {0.024 0.4}
    set south [get_ports $south_pins]
    set north [get_ports $north_pins]
    set_io_pin_constraint -pin_names $south -region bottom:*
    set_io_pin_constraint -pin_names $north -region top:*
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}

# Rails on M1 and M2, M5 straps that also meet the memories' M4 stripes, and
# M6 straps that are the lane's supply pins
proc build_level_grid {} {
    global rail_pitch strap_pitch m5_strap_width m6_strap_width macro_halo
    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $strap_pitch -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $strap_pitch -offset 0.513 -extend_to_boundary
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_64x256 \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid memories -layers {M4 M5}
}

# Clock buffers stay within 1.35 um of a lone feed of the rails, half the
# strap pitch, which matches the worst point between two straps, fed from
# both sides
set clock_feed_reach 1.35

# Placement
set place_density 0.62
set setup_margin 0

# Let placement and repair rebuild cones of logic. On the lane this took the
# routed repair's worst setup slack from -28 to -10 ps, for about a minute.
set optimization_effort high

# The fragment change of the next revision forces the L4 port class IDs
# through spare gates far from their registers, so the paths from the flag
# and from the class ID copies that feed the hash keep 150 ps of setup slack
# in the base. The copies that feed the key keep more than 240 ps unaided.
set setup_reserves {
    {flags_stage[6][0]*} 150
    {g_field[2].u_search.hash_id*} 150
    {g_field[3].u_search.hash_id*} 150
}

# Clock tree on LVT buffers, with clusters small enough for the 60 ps slew
# that sign-off allows at clock pins
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_max_slew 45
set cts_setup_margin 10

# Skew that the tree may spend on late paths, such as the enables of clock
# gates, whose clock comes a subtree ahead of their registers
set cts_useful_skew 60

# Clock the node memories a tree level early. Beside the leaves they came
# 49 ps after the class ID registers that their read data feeds, on the
# lane's worst register path in the flow's own timing, while their own
# inputs kept 58 ps of setup or more.
set memory_clock_lift 1

# Hold margin for the fast corner, with room for the 4 to 6 ps that flat
# timing reads worse inside a partition than alone
set hold_margin 8


# Global routing keeps a quarter of each layer for the detailed router
set grt_adjustment 0.25
set grt_setup_margin 5

# Sign-off reads some input paths up to 3 ps worse than the flow's own
# extraction does (lane of d64a6d5: three ends at -1.3 ps that the flow had
# met), so the final stage swaps cells on paths within 5 ps of missing to
# faster flavors, as long as hold keeps its margin
set flavor_setup_margin 5

# Each round swaps one cell of each path, so the node-memory loop, whose
# eighteen gates are mostly LVT, needs many rounds (five left 145 ends under
# the margin, with the last round still swapping)
set flavor_rounds 30

# Stage whose layout the top takes
set abstract_source 11_final

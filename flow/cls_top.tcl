# Top level layout settings

set macro_masters {fakeram_256x128 fakeram_256x64}
set block_views {cls_lane}

# Four lanes in a row with 12 um channels and 8 um of rows below them, the
# bank band above a 12 um channel. Lane origins are multiples of 0.432 um, so
# that both the site grid and the M5 tracks line up with the lane's own.
# The blocks take 173,000 um2 and the top's own cells about 19,000 once placed,
# which is 76% of the core.
set die_area {0 0 856.008 298.08}
set core_area {1.08 1.08 854.928 297.0}
set lane_x0 10.368
set lane_y0 8.1
set lane_pitch 212.112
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
# own pins, and the ring, clocks, resets and scan on the west edge
set west_pins {clk ring_clk rst_n ring_rst_n ring_* scan_*}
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
set setup_margin 0

# Stage whose layout sign-off takes
set abstract_source 6_placed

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
                place_macro -macro_name $name -location [list [snap $x 0.054] $y] -orientation $orientation -exact
            }
        }
    }
}

# Put each lane's link ports right under the lane's own pins, and the rest on the west edge
proc place_level_pins {} {
    global die_area west_pins pin_layer_vertical pin_layer_horizontal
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
}

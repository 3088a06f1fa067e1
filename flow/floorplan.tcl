# Floorplan

source flow/common.tcl
puts "floorplan: $design"

# Read the netlist: the synthesis of the RTL, or of the base that a level
# lays out and then changes
read_layouts
read_libraries
if {![info exists layout_netlist]} {
    set layout_netlist $results/synth.v
}
read_verilog $layout_netlist
link_design $design
read_constraints
check_constraints

# Make the die, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place and fix the macros
place_level_macros
check_macros

# Cut rows around the macros and add taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins
place_level_pins

save_stage 1_floorplan

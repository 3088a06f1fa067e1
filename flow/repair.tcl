# Repair and detailed placement

source flow/common.tcl
puts "repair: $design"
load_stage 5_stitch
check_constraints
estimate_parasitics -placement

# Release the placement regions once the cells stand in them. A buffer that
# repair adds would join the group of the net it serves and be legalized into
# that region, away from the wire it drives.
set regions [[ord::get_db_block] getRegions]
foreach region $regions {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
if {[llength $regions]} {
    puts "repair: released [llength $regions] placement regions"
}

# Lift the case analysis on scan_en while repairing, since repair leaves
# constant nets alone and scan_en needs a buffer tree to every scan flop
unset_case_analysis [get_ports scan_en]

# Buffer the ports and repair slew, load and fanout
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize, then repair setup at the slow corner
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
check_macros
check_supplies

# Report
estimate_parasitics -placement
report_tns > $results/placed_tns.txt
report_wns > $results/placed_wns.txt
report_worst_slack -max >> $results/placed_wns.txt
report_worst_paths $results/placed_worst_paths.txt 5
report_design_area > $results/placed_area.txt
report_cell_usage -verbose > $results/placed_cells.txt
puts [read [set channel [open $results/placed_worst_paths.txt]]]
close $channel

save_stage 6_placed
write_verilog -remove_cells [list $tap_cell] $results/6_placed.v

write_logic_netlist $results/6_placed_logic.v

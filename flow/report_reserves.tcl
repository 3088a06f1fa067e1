# Timing reserves for the metal-only change

source flow/common.tcl
puts "reserves: $design"
load_stage 6_placed
estimate_parasitics -placement
set report $results/reserves.txt
set channel [open $report w]

# Report the worst setup slack from a group of registers
proc worst_from {channel label pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
        puts $channel [format "%-44s no registers match %s" $label $pattern]
        return
    }
    set path [find_timing_paths -from $cells -path_delay max -group_path_count 1]
    set slack [expr {[get_property $path slack]}]
    set end [get_full_name [get_property $path endpoint]]
    puts $channel [format "%-44s %8.1f ps  to %s" $label $slack $end]
}

if {$design eq "cls_lane"} {
    # Flags and L4 port class IDs ahead of the hash and the key, where the
    # fragment change puts its forcing gates. The plan wants 150 ps in the base.
    worst_from $channel "flags at edge 6" {flags_stage[6]*}
    worst_from $channel "source port class ID, hash copy" {g_field[2].u_search.hash_id*}
    worst_from $channel "destination port class ID, hash copy" {g_field[3].u_search.hash_id*}
    worst_from $channel "source port class ID, key" {g_field[2].u_search.class_id*}
    worst_from $channel "destination port class ID, key" {g_field[3].u_search.class_id*}
} else {
    # Result link, where the double-miss tap adds load in the respin
    foreach lane {0 1 2 3} {
        set path [find_timing_paths -to [get_ports "res${lane}_valid res${lane}_hit"] -path_delay max -group_path_count 1]
        puts $channel [format "%-44s %8.1f ps" "res${lane}_valid and res${lane}_hit" [get_property $path slack]]
    }
}
close $channel
puts [read [set channel [open $report]]]
close $channel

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
    read_spef $results/$abstract_source.spef
} else {
    estimate_parasitics -placement
}

# One timing view a session, so that each corner keeps its own delays
write_timing_model -cell_name $design -library_name ${design}_$corner $results/${design}_$corner.lib

# The layout view, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
puts "abstract: wrote $results/${design}_$corner.lib"

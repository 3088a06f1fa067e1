# Synthesis with gatesyn
#
# gatesyn tools/synth.tcl LEVEL OUT THREADS, run from the repository's root.

lassign $argv top out threads
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
file mkdir $out
set_thread_count $threads
puts "synth: $top into $out on $threads threads"

# Read the slow corner, every flavor, macros last
foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $libdir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
    }
}
switch $top {
    cls_lane {
        set macros {fakeram7_64x256}
        set boxes {}
    }
    cls_top {
        set macros {fakeram_256x128 fakeram_256x64}
        set boxes {cls_lane}
    }
    default {
        error "synth: no settings for $top"
    }
}
foreach macro $macros {
    read_liberty $libdir/$macro.lib
}

# Read the hardened lane's slow view where the top has one
foreach box $boxes {
    set view build/$box/${box}_slow.lib
    if {[file exists $view]} {
        read_liberty $view
        puts "synth: $box timed by $view"
    } else {
        puts "synth: $box has no view yet, so its ports are guessed"
    }
}

# Read the layout's wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Bar flops without a scan twin, the scan flops themselves and latches.
# The tiny xp cells are barred as in the platform, since their pins crowd M1.
set_dont_use {DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers as written, so that checks by name can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks with the single-strength gate. The lane's result registers keep
# their multiplexers, because their select comes from the registered ready
# through the occupancy late in the cycle, and a gate would need it a clock
# subtree earlier and with a longer setup.
set_clock_gating -cells ICGx1_ASAP7_75t_R -except {u_result.*}

# Read the sources
set blackboxes {}
foreach box $boxes {
    lappend blackboxes -blackbox $box
}
read_rtl -top $top -library_dir rtl {*}$blackboxes rtl/cls_pkg.sv rtl/$top.sv

# Read the functional constraints
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# Build and keep the stages for the equivalence check
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v

# Report
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
puts "synth: wrote $out/synth.v"

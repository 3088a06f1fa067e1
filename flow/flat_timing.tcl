# Flat timing of the top and its lanes

set ::env(DESIGN_NAME) cls_top
source flow/common.tcl

# Read a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [setting SIGNOFF_MODE func]
set ::env(SIGNOFF_MODE) $mode
set lane_dir [setting FLAT_LANE build/signoff/cls_lane]
set top_dir [setting FLAT_TOP build/signoff/cls_top]
set out [setting FLAT_OUT build/flat]
set pending_file [setting FLAT_PENDING signoff/pending]
set sdc_file [setting FLAT_SDC constraints/cls_top.sdc]
set estimate [setting FLAT_ESTIMATE 0]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set name ${mode}_$corner
set report_dir $out/$name
file mkdir $report_dir
set failures {}
puts "flat: $name, lanes from $lane_dir, top from $top_dir"

# Record a failure and go on
proc fail {message} {
    lappend ::failures $message
    puts "flat: FAIL $message"
}

# Keep this session's row and rewrite the summary from every row so far
proc write_result {row} {
    global out report_dir
    set channel [open $report_dir/result.txt w]
    puts $channel $row
    close $channel
    set columns {mode corner setup hold "setup skew" "hold skew" "top regs" "top mems" "lane pins" "lane regs" "lane mems" check clocks parasitics}
    set line "%-6s %-6s [string repeat {%10s } 9]%-5s %-10s %s"
    set channel [open $out/summary.txt w]
    puts $channel "Worst slack, skew of clk and mean clock arrival, in ps"
    puts $channel ""
    puts $channel [format $line {*}$columns]
    foreach result [lsort [glob -nocomplain $out/*/result.txt]] {
        puts $channel [format $line {*}[slurp $result]]
    }
    close $channel
}

# Stop at once on a failure that leaves nothing to time
proc stop {message} {
    puts "flat: FAIL $message"
    write_result [list $::mode $::corner - - - - - - - - - FAIL - "not timed"]
    exit 1
}

# Read a whole file
proc slurp {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Check that every input is there
# Sign-off names its parasitics by the kit's corner
set spef_name [dict get {slow SS fast FF typical TT} $corner]
set spefs [dict create cls_lane $lane_dir/parasitics/$spef_name.spef cls_top $top_dir/parasitics/$spef_name.spef]
set placements [dict create cls_lane $lane_dir/layout/final.def cls_top $top_dir/layout/final.def]
set inputs [list $lane_dir/layout/final.v $top_dir/layout/final.v $sdc_file $pending_file]
set missing_spef {}
dict for {level spef} $spefs {
    if {![file exists $spef]} {
        lappend missing_spef $level
    }
}
if {$estimate && [llength $missing_spef]} {
    puts "flat: no $corner SPEF for [join $missing_spef {, }], so every net is estimated from placement"
    lappend inputs {*}[dict values $placements]
} else {
    set estimate 0
    lappend inputs {*}[dict values $spefs]
}
set absent [lmap file $inputs { if {[file exists $file]} continue; set file }]
if {[llength $absent]} {
    stop "missing input [join $absent {, }]"
}

# Read the cells and memories of both levels, without the lane's own views
set block_views {}
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram_256x64}
read_libraries
read_layouts

# Link the lanes as their netlists. The hierarchy is kept, because the lanes'
# parasitics are read under each instance's path. Every lane after the first
# gets a copy of the module, named after the instance.
read_verilog $lane_dir/layout/final.v
read_verilog $top_dir/layout/final.v
if {[catch {link_design -hier cls_top} message]} {
    stop "the netlists do not link: $message"
}
set block [ord::get_db_block]
foreach lane $lanes {
    set instance [$block findModInst $lane]
    if {$instance eq "NULL" || [[$instance getMaster] getName] ni [list cls_lane cls_lane_$lane]} {
        stop "$lane is not linked to the lane's netlist"
    }
}

# Stop on cells that have no timing model
set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set untimed 0
dict for {master count} $counts {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
        puts "flat: $count instances of $master have no Liberty cell"
        incr untimed $count
    }
}
if {$untimed} {
    stop "$untimed instances have no timing model"
}
set lane_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] u_lane?/*]]
puts "flat: linked [$block getName] with [llength [$block getInsts]] cells, $lane_cells of them in the lanes"

# Read a DEF's placement: {cells {name {x y orient}} pins {name {layer box x y orient}}}
proc read_placement {file} {
    set text [slurp $file]
    set found [dict create cells {} pins {}]
    set cells [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
    foreach {- cell x y orient} [regexp -all -inline -line {^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)} $cells] {
        dict set found cells $cell [list $x $y $orient]
    }
    set pins [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
    foreach entry [lrange [split [string map {"\n    - " \x01} $pins] \x01] 1 end] {
        if {[regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;} \
            $entry -> pin layer bx0 by0 bx1 by1 x y orient]} {
            dict set found pins $pin [list $layer [list $bx0 $by0 $bx1 $by1] $x $y $orient]
        }
    }
    return $found
}

# Place the flat design from both levels' DEFs
proc place_flat {top_def lane_def} {
    global block lanes
    set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
    set top [read_placement $top_def]
    set lane [read_placement $lane_def]
    set offsets [dict create {} {0 0}]
    foreach name $lanes {
        lassign [dict get $top cells $name] x y orient
        if {$orient ne "N"} {
            stop "$name stands in orientation $orient, which the estimate does not turn"
        }
        dict set offsets $name/ [list $x $y]
        dict unset top cells $name
    }
    set placed 0
    dict for {prefix offset} $offsets {
        lassign $offset dx dy
        set level [expr {$prefix eq "" ? "top" : "lane"}]
        dict for {cell place} [dict get [set $level] cells] {
            set inst [$block findInst $prefix$cell]
            if {$inst eq "NULL"} continue
            lassign $place x y orient
            $inst setOrient [dict get $orients $orient]
            $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
            $inst setPlacementStatus PLACED
            incr placed
        }
    }
    set tech [ord::get_db_tech]
    dict for {pin place} [dict get $top pins] {
        set port [$block findBTerm $pin]
        if {$port eq "NULL"} continue
        lassign $place layer box x y orient
        if {$orient ne "N"} {
            stop "pin $pin stands in orientation $orient, which the estimate does not turn"
        }
        lassign $box x0 y0 x1 y1
        set shape [odb::dbBPin_create $port]
        odb::dbBox_create $shape [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $shape setPlacementStatus PLACED
    }
    set unplaced [llength [lsearch -all -exact [lmap inst [$block getInsts] { $inst isPlaced }] 0]]
    puts "flat: placed $placed cells from [file tail $top_def] and [file tail $lane_def]"
    if {$unplaced} {
        stop "$unplaced cells have no place in the DEFs"
    }
}

# Read each level's SPEF, the lanes' once for each instance
proc read_parasitics {} {
    global spefs lanes
    read_spef [dict get $spefs cls_top]
    foreach lane $lanes {
        read_spef -path $lane [dict get $spefs cls_lane]
    }
}

# Annotate every net, from placement or from the SPEFs. The estimate takes
# the top's wire layer for the lanes too, so lane wires read a little faster
# than in the lane's own flow.
if {$estimate} {
    place_flat [dict get $placements cls_top] [dict get $placements cls_lane]
    source $platform/setRC.tcl
    if {[info exists ::signal_rc_layer]} {
        set_wire_rc -signal -layer $::signal_rc_layer
    }
    estimate_parasitics -placement
    puts "flat: parasitics estimated from placement, not extracted"
} else {
    read_parasitics
}

# Count drivers left without parasitics. A driver whose net has no load
# (a spare cell's output, an unused QN) is not counted, because extraction
# writes no net without a wire. The estimate leaves out the tie cells' nets
# and a few others, so only a SPEF fails here.
set annotation $report_dir/annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set text [slurp $annotation]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "cannot parse $annotation"
}
set open_nets 0
foreach line [split $text \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Found* $pin]} continue
    set driver [$block findITerm $pin]
    if {$driver eq "NULL"} {
        set driver [$block findBTerm $pin]
    }
    if {$driver eq "NULL" || [set net [$driver getNet]] eq "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
        incr open_nets
    }
}
puts "flat: $unannotated drivers without parasitics, $open_nets of them with loads, $partial in part"
if {!$estimate && ($open_nets || $partial)} {
    fail "$open_nets loaded nets and $partial partial nets have no parasitics, see $annotation"
}

# Time the clocks as propagated once the layout has a tree. Before the tree
# the clock port drives every register, and its net alone would take
# nanoseconds, so a placed layout keeps ideal clocks.
set clock_fanout [[[$block findBTerm clk] getNet] getITermCount]
set ::clock_tree_built [expr {$clock_fanout <= 64}]
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
if {!$::clock_tree_built} {
    set message "clk drives $clock_fanout pins, so the layout has no clock tree"
    if {$estimate} {
        puts "flat: $message and the clocks stay ideal"
    } else {
        fail $message
    }
}

# Read the top's constraints for the mode
set sdc_log $report_dir/sdc.log
log_begin $sdc_log
set sdc_error [catch {read_sdc $sdc_file} message]
log_end
if {$sdc_error} {
    stop "$sdc_file does not read: $message"
}
set misses [regexp -all -line {^\[WARNING STA-[0-9]+\].* not found} [slurp $sdc_log]]
if {$misses} {
    fail "$misses constraint names match nothing, see $sdc_log"
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    unset_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Annotate again, since the constraints' arrival queries keep each net's
# reduced model and a later set_load would not reach it
if {$estimate} {
    estimate_parasitics -placement
} else {
    read_parasitics
}

# Report the worst setup and hold paths
set slack {}
set total {}
foreach side {setup hold} delay {max min} {
    set file $report_dir/$side.txt
    report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $file
    report_tns -$delay -digits 1 >> $file
    set text [slurp $file]
    set slacks [lmap {- value} [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] { set value }]
    if {[llength $slacks] && [regexp -line {^tns \S+ (-?[0-9.]+)} $text -> sum]} {
        dict set slack $side [tcl::mathfunc::min {*}$slacks]
        dict set total $side $sum
    } elseif {[string match "*No paths found*" $text]} {
        fail "no $side path is timed, see $file"
    } else {
        fail "cannot parse $file"
    }
}

# Report the skew of each clock, cross-level pairs included. Without a tree
# there is nothing to measure.
set skew {}
foreach clock {clk ring_clk} {
    dict set skew $clock {setup - hold -}
}
set file $report_dir/skew.txt
if {$::clock_tree_built} {
    report_clock_skew -setup -digits 1 > $file
    report_clock_skew -hold -digits 1 >> $file
    foreach entry [split [string map {"\n\n" \x01} [slurp $file]] \x01] {
        if {[regexp {^Clock (\S+)\n.*\n\s*(-?[0-9.]+) (setup|hold) skew} [string trim $entry] -> clock value side]} {
            dict set skew $clock $side $value
        }
    }
    dict for {clock sides} $skew {
        dict for {side value} $sides {
            if {$value eq "-"} {
                fail "cannot parse the $side skew of $clock in $file"
            }
        }
    }
}

# Measure the clock arrival at each group of clock pins: the top's own
# registers, its memories, and per lane the pins that the lane's clock pin
# feeds, the lane's registers and its memories
proc arrivals {pins} {
    set times {}
    foreach pin $pins {
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time]} {
            lappend times $time
        }
    }
    return $times
}

set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set lane top
    regexp {^(u_lane\d)/} [get_full_name $pin] -> lane
    dict lappend registers $lane $pin
}
set memories {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set lane top
        regexp {^(u_lane\d)/} [$inst getName] -> lane
        dict lappend memories $lane [get_pins [$inst getName]/clk]
    }
}
set groups [dict create "top registers" [dict get $registers top] "top memories" [dict get $memories top]]
foreach lane $lanes {
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/clk]] {
        if {[string match $lane/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
            lappend entry $pin
        }
    }
    dict set groups "$lane clock pin" $entry
    dict set groups "$lane registers" [dict get $registers $lane]
    dict set groups "$lane memories" [dict get $memories $lane]
}

set means {}
set file $report_dir/latency.txt
set channel [open $file w]
puts $channel [format "%-18s %6s %8s %8s %8s" "clock pins" count min mean max]
dict for {group pins} $groups {
    set times [expr {$::clock_tree_built ? [arrivals $pins] : {}}]
    if {[llength $times] == 0} {
        puts $channel [format "%-18s %6d %8s %8s %8s" $group [llength $pins] - - -]
        dict set means $group -
        if {$::clock_tree_built} {
            fail "no clock arrival at the $group"
        }
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $channel [format "%-18s %6d %8.1f %8.1f %8.1f" $group [llength $pins] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    dict set means $group [format %.1f $mean]
}
close $channel

# Compare negative slack with the pending list
set pending {}
foreach line [split [slurp $pending_file] \n] {
    if {[regexp {^(\S+)\s+(\S.*)$} $line -> key reason]} {
        dict set pending $key $reason
    }
}
set verdict {}
dict for {side worst} $slack {
    set key flat_${side}_$name
    if {$worst >= 0} {
        dict set verdict $side met
        if {[dict exists $pending $key]} {
            puts "flat: $key is met, so its pending row can go"
        }
    } elseif {[dict exists $pending $key]} {
        dict set verdict $side pending
        puts "flat: $side slack $worst ps is pending as $key"
    } else {
        dict set verdict $side failed
        fail "$side slack $worst ps in $name, and $key is not in $pending_file"
    }
}

# Write the short report
set parasitics [expr {$estimate ? "estimated from placement" : "read from SPEF"}]
set file $report_dir/report.txt
set channel [open $file w]
puts $channel "Flat timing of cls_top in $mode mode at the $corner corner"
puts $channel "Parasitics $parasitics, $unannotated drivers without them, $open_nets of those with loads"
puts $channel ""
puts $channel [format "%-8s %10s %10s %9s" check worst tns verdict]
foreach side {setup hold} {
    if {[dict exists $slack $side]} {
        puts $channel [format "%-8s %10.1f %10.1f %9s" $side [dict get $slack $side] [dict get $total $side] [dict get $verdict $side]]
    } else {
        puts $channel [format "%-8s %10s %10s %9s" $side - - unread]
    }
}
puts $channel ""
puts $channel "Clocks are $clocks. Arrivals are late, in ps, at the rising edge."
puts $channel ""
puts $channel [format "%-9s %10s %10s" clock "setup skew" "hold skew"]
dict for {clock sides} $skew {
    puts $channel [format "%-9s %10s %10s" $clock [dict get $sides setup] [dict get $sides hold]]
}
puts $channel ""
puts -nonewline $channel [slurp $report_dir/latency.txt]
foreach message $failures {
    puts $channel "FAIL $message"
}
close $channel
puts [slurp $file]

# Add the row to the summary. A lane figure is the mean over the four lanes.
proc lane_mean {group} {
    global lanes means
    set values [lmap lane $lanes { dict get $means "$lane $group" }]
    if {"-" in $values} {
        return -
    }
    return [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

write_result [list $mode $corner \
    [expr {[dict exists $slack setup] ? [dict get $slack setup] : "-"}] \
    [expr {[dict exists $slack hold] ? [dict get $slack hold] : "-"}] \
    [dict get $skew clk setup] [dict get $skew clk hold] \
    [dict get $means "top registers"] [dict get $means "top memories"] \
    [lane_mean "clock pin"] [lane_mean registers] [lane_mean memories] \
    [expr {[llength $failures] ? "FAIL" : "PASS"}] $clocks $parasitics]
puts [slurp $out/summary.txt]

if {[llength $failures]} {
    puts "flat: $name fails with [llength $failures] failures"
    exit 1
}
puts "flat: $name passes"

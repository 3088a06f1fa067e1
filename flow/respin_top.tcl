# Double-miss status bit on the top

source flow/respin_common.tcl
puts "respin: $design"
if {$design ne "cls_top"} {
    puts "respin: this stage is for cls_top"
    exit 1
}
load_base
load_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the lanes, west to east, the status node's registers and its reset
set lanes {}
set registers [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp {^u_lane([0-9]+)$} $name -> lane]} {
        lappend lanes [list [lindex [center $inst] 0] $lane $inst]
    }
    if {[regexp {^u_status\.cfg_out_(reply|op\[1\]|data\[1\]|tag\[0\])\$} $name -> field]} {
        dict set registers $field $inst
    }
    if {[regexp {^u_reset\.status_rst_n\$} $name]} {
        dict set registers reset $inst
    }
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] != 4 || [dict size $registers] != 5} {
    puts "respin: found [llength $lanes] lanes and [dict size $registers] of 5 status and reset registers"
    exit 1
}

# Follow a net back through buffers and inverters to the register that drives it
proc driving_register {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Find the chain register ahead of the status node, which holds the
# request's reply flag and opcode
set link [driving_register [[[dict get $registers tag\[0\]] findITerm D] getNet]]
if {$link eq "" || ![regexp {^(.*)out_tag\[0\]\$} [plain [$link getName]] -> prefix]} {
    puts "respin: the chain register ahead of the status node is not found"
    exit 1
}
foreach field {reply op\[0\] op\[1\]} {
    foreach inst [$block getInsts] {
        if {[string first "${prefix}out_$field\$" [plain [$inst getName]]] == 0} {
            dict set registers link_$field $inst
        }
    }
}
if {[dict size $registers] != 8} {
    puts "respin: the chain register ${prefix}* lacks its reply flag or opcode"
    exit 1
}
set status_point [center [dict get $registers data\[1\]]]
puts "respin: status node at [microns [lindex $status_point 0]] [microns [lindex $status_point 1]] um, fed by ${prefix}*"

set spares [lmap spare [free_spares] { lrange $spare 1 2 }]

# Take the free spare of a kind nearest a point, within a limit if given
proc take {kind point {limit ""}} {
    global spares
    set best ""
    foreach entry $spares {
        lassign $entry entry_kind inst
        if {$entry_kind ne $kind} continue
        set distance [distance $point [center $inst]]
        if {$best eq "" || $distance < $nearest} {
            set best $inst
            set nearest $distance
        }
    }
    if {$best eq "" || ($limit ne "" && $nearest > $limit)} {
        return ""
    }
    set spares [lsearch -all -inline -not -index 1 $spares $best]
    return $best
}

proc need {kind point} {
    set inst [take $kind $point]
    if {$inst eq ""} {
        puts "respin: no free $kind left"
        exit 1
    }
    return $inst
}

# Make a gate from a spare: pins in order, then the output's new net
set new_gates {}
proc gate {kind point name args} {
    global new_gates
    set inst [need $kind $point]
    set output [new_net $name]
    foreach {pin net} $args {
        attach $inst $pin $net
    }
    attach $inst Y $output
    lappend new_gates $inst
    return $output
}

# Carry a net along a path of points, with a buffer at its start and near
# every 150 um of the way, where a free one lies within 60 um. The carried
# nets run on M5 to M7, where a spare BUFx4 took 72 ps to drive 75 um and
# 77 ps to drive 110 um, but 120 ps and a 143 ps slew for 170 um.
set carry_step 150
proc carry {net path name} {
    global dbu carry_step
    set legs {}
    set length 0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        lappend legs [list $length $from $to]
        incr length [distance $from $to]
    }
    set steps [expr {int(ceil($length / double($carry_step * $dbu)))}]
    for {set step 0} {$step < $steps} {incr step} {
        set along [expr {$step * $length / double($steps)}]
        foreach leg $legs {
            lassign $leg start from to
            if {$along >= $start} {
                set fraction [expr {($along - $start) / double(max(1, [distance $from $to]))}]
                set point [list [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}] \
                    [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]]
            }
        }
        set buffer [take BUFx4 $point [expr {60 * $dbu}]]
        if {$buffer eq ""} {
            puts "respin: no free buffer near [microns [lindex $point 0]] [microns [lindex $point 1]] um for $name"
            continue
        }
        set output [new_net ${name}_$step]
        attach $buffer A $net
        attach $buffer Y $output
        set net $output
        puts "respin: [$buffer getName] carries $name at [microns [lindex [center $buffer] 0]] [microns [lindex [center $buffer] 1]] um"
    }
    return $net
}

# Take a signal from the buffered copy of a net that passes nearest a point
proc nearest_copy {net point} {
    set best $net
    set nearest ""
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set distance [distance $point [center [$iterm getInst]]]
            if {$nearest eq "" || $distance < $nearest} {
                set best $net
                set nearest $distance
            }
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $best
}

proc worst_slack {args} {
    set path [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {$path eq ""} {
        return [list "" ""]
    }
    list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
}

# Time the result outputs before the change
extract_routed_wires $results/base.spef
set before {}
foreach entry $lanes {
    set lane [lindex $entry 1]
    lappend before [worst_slack -to [get_ports "res${lane}_valid res${lane}_hit"]]
}
puts "respin: base timed"

global_route -start_incremental

# Tap each lane's result link beside its pins. A miss is a transfer without
# a hit, so the tap flop takes valid & ready & ~hit and holds its complement
# on QN. The ready input comes from outside late in the cycle, so it passes
# an inverter and a NOR2 only, and it is taken at the lane's pin, after the
# input's hold buffers, whose delay the tap flops need for hold at the fast
# corner. Valid and hit settle hundreds of picoseconds earlier and are
# combined ahead of it, by gates beside their own pins: the lane's outputs
# reach the result ports with little to spare, and gates beside the ready
# pin, 30 um from the other two, hung about 5 fF of wire on each and cost
# res_hit 12 to 15 ps at its port. The NOR2 that inverts hit keeps its B on
# the cluster's tie-low net, so that hit gains one pin only.
set taps {}
foreach entry $lanes {
    lassign $entry x lane inst
    set nets {}
    set point {0 0}
    foreach pin {res_valid res_ready res_hit} {
        set iterm [$inst findITerm $pin]
        dict set nets $pin [$iterm getNet]
        lset point 0 [expr {[lindex $point 0] + [lindex [center $iterm] 0] / 3}]
        lset point 1 [expr {[lindex $point 1] + [lindex [center $iterm] 1] / 3}]
    }
    set hit_point [center [$inst findITerm res_hit]]
    set valid_point [center [$inst findITerm res_valid]]
    set hit_low [gate NOR2x1 $hit_point respin_hit_low_$lane A [dict get $nets res_hit]]
    set offered_low [gate NAND2x1 $valid_point respin_offered_low_$lane A [dict get $nets res_valid] B $hit_low]
    set ready [dict get $nets res_ready]
    set ready_low [gate INVx2 $point respin_ready_low_$lane A $ready]
    set miss [gate NOR2x1 $point respin_miss_$lane A $offered_low B $ready_low]
    set tap [need SDFHx1 $point]
    lappend taps [list $lane $point $tap [use_flop $tap $miss]]
    puts "respin: lane $lane tapped by [$tap getName]"
}

# Decode a READ_CLEAR of STATUS beside the status node, from the node's own
# decode of the chain register ahead of it. The next value of op[1] is an
# OAI21 of the incoming op[1], the claim and an AO331 whose first product
# is the address of STATUS with op[0] low, so the clear is that product
# with the claim and op[1]. The node's next-state nets settle about 200 ps
# later than these, which left the clear 50 to 120 ps short.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_net {inst pin} {
    [$inst findITerm $pin] getNet
}

# Tell whether a net carries a source net's value, through buffers and
# pairs of inverters that the repair put in
proc follows {net source} {
    set inverted 0
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq $source} {
            return [expr {!$inverted}]
        }
        set inst [driver $net]
        if {$inst eq "" || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
            return 0
        }
        if {$kind ne "BUF"} {
            set inverted [expr {!$inverted}]
        }
        set net [input_net $inst A]
    }
    return 0
}

set op_1_next [driver [[[dict get $registers op\[1\]] findITerm D] getNet]]
set opcode_1_low [[[dict get $registers link_op\[1\]] findITerm QN] getNet]
if {$op_1_next eq "" || ![string match OAI21* [[$op_1_next getMaster] getName]] || ![follows [input_net $op_1_next A1] $opcode_1_low]} {
    puts "respin: the next value of the status node's op\[1\] is not the expected OAI21"
    exit 1
}
set claim [input_net $op_1_next A2]
set allowed_or_idle [driver [input_net $op_1_next B]]
set claim_driver [driver $claim]
if {$allowed_or_idle eq "" || ![string match AO331* [[$allowed_or_idle getMaster] getName]] ||
    $claim_driver eq "" || ![regexp {^(INV|CKINV)} [[$claim_driver getMaster] getName]]} {
    puts "respin: the status node's claim and allowed decode are not the expected AO331 and inverter"
    exit 1
}
set claim_low [input_net $claim_driver A]
set status_high [input_net $allowed_or_idle A1]
set status_middle [input_net $allowed_or_idle A3]
set status_low [input_net $allowed_or_idle A2]
set reset_low [nearest_copy [[[dict get $registers reset] findITerm QN] getNet] $status_point]
puts "respin: clear decoded from [$claim getName], [$status_high getName], [$status_middle getName] and [$status_low getName]"

set status_gates_before [llength $used]
set address_low [gate NAND2x1 $status_point respin_address_low A $status_high B $status_middle]
set claimed_low [gate NAND2x1 $status_point respin_claimed_low A $status_low B $claim]
set claimed_status [gate NOR2x1 $status_point respin_claimed_status A $address_low B $claimed_low]
set opcode_1 [gate INVx2 $status_point respin_opcode_1 A $opcode_1_low]

# Clear on the node's core reset too, from the reset register's complement
set clear_or_reset [gate AO21x1 $status_point respin_clear_or_reset A1 $claimed_status A2 $opcode_1 B $reset_low]

set status_gates [lrange $used $status_gates_before end]

# Join lanes 0 and 1 beside lane 1, and carry that pair and the taps of
# lanes 2 and 3 on their own to the sticky flop beside the status node, in
# the middle of the south margin. Lane 3's tap passes one gate at the end
# only, while the pair and lane 2 have time for more.
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [lindex $taps 0 1 1]]
set corner [list [lindex $middle 0] [lindex $status_point 1]]

proc way_from {point} {
    global middle corner status_point
    if {abs([lindex $point 0] - [lindex $status_point 0]) > abs([lindex $middle 0] - [lindex $status_point 0])} {
        return [list $point $middle $corner $status_point]
    }
    list $point [list [lindex $point 0] [lindex $status_point 1]] $status_point
}

lassign [lindex $taps 0] outer_lane outer_point outer_tap outer_net
lassign [lindex $taps 1] inner_lane inner_point inner_tap inner_net
set carried [carry $outer_net [list $outer_point $inner_point] respin_carry_$outer_lane]
set either [gate NAND2x1 $inner_point respin_pair_$inner_lane A $carried B $inner_net]
set west_miss [carry $either [way_from $inner_point] respin_carry_$inner_lane]
lassign [lindex $taps 2] near_lane near_point near_tap near_net
set near_miss_low [carry $near_net [way_from $near_point] respin_carry_$near_lane]
lassign [lindex $taps 3] far_lane far_point far_tap far_net
set far_miss_low [carry $far_net [way_from $far_point] respin_carry_$far_lane]

# Sticky bit, set by any miss and kept until a clear
set status_gates_before [llength $used]
set near_miss [gate INVx2 $status_point respin_late_miss_$near_lane A $near_miss_low]
set quiet [gate NOR2x1 $status_point respin_quiet A $west_miss B $near_miss]
set sticky [need SDFHx1 $status_point]
set sticky_low [use_flop $sticky [new_net respin_sticky_next]]
puts "respin: sticky flop [$sticky getName]"

# Read the sticky bit into data bit 1 of every claimed request. The ring
# stop zeroes the data of a reply whose status is not 0, and bit 1 of ID
# is 1 already.
set read_bit [gate NOR2x1 $status_point respin_read_bit A $claim_low B $sticky_low]
set data_flop [dict get $registers data\[1\]]
set data_input [$data_flop findITerm D]
set data_next [$data_input getNet]
set data_new [gate AO21x1 $status_point respin_data_1 A1 $read_bit A2 $read_bit B $data_next]
move_load $data_input $data_new

# Next sticky value: 0 when no lane missed and the bit is clear, cleared or
# in reset. Lane 3 enters at the last NAND2.
set keep_low [gate OA21x2 $status_point respin_keep_low A1 $sticky_low A2 $clear_or_reset B $quiet]
set sticky_input [[$sticky findITerm D] getNet]
set sticky_gate [need NAND2x1 $status_point]
attach $sticky_gate A $far_miss_low
attach $sticky_gate B $keep_low
attach $sticky_gate Y $sticky_input
lappend new_gates $sticky_gate
set status_gates [concat $status_gates [lrange $used $status_gates_before end]]
protect_used

# Reconnect by metal and fill
set violations [reroute]
lassign [measure_wires] longest longest_net unrouted
fill_and_check

# Time the change on extracted wires
extract_routed_wires $results/12_respin.spef
set rows {}
foreach tap $taps {
    lassign $tap lane point inst
    lappend rows [concat [list "lane $lane result pins to tap flop"] {""} [worst_slack -to [pin_of $inst D]]]
}
lappend rows [concat [list "tap flops to sticky flop"] {""} [worst_slack -from [lmap tap $taps { pin_of [lindex $tap 2] CLK }] -to [pin_of $sticky D]]]
lappend rows [concat [list "clear and reset to sticky flop"] {""} [worst_slack -through [get_pins -of_objects [get_nets respin_clear_or_reset]] -to [pin_of $sticky D]]]
lappend rows [concat [list "any path into sticky flop"] {""} [worst_slack -to [pin_of $sticky D]]]
lappend rows [concat [list "sticky flop to status read data"] {""} [worst_slack -from [pin_of $sticky CLK] -to [pin_of $data_flop D]]]
lappend rows [concat [list "any path into status read data"] {""} [worst_slack -to [pin_of $data_flop D]]]
foreach entry $lanes old $before {
    set lane [lindex $entry 1]
    lappend rows [concat [list "res${lane}_valid and res${lane}_hit ports"] [list [lindex $old 0]] [worst_slack -to [get_ports "res${lane}_valid res${lane}_hit"]]]
}
report_checks -path_delay max -to [pin_of $sticky D] -format full_clock_expanded \
    -fields {capacitance slew fanout} > $results/12_respin_worst_path.txt
report_checks -path_delay max -to [lmap tap $taps { pin_of [lindex $tap 2] D }] -format full_clock_expanded \
    -fields {capacitance slew fanout} >> $results/12_respin_worst_path.txt

# Write the report
set channel [open $results/12_respin_report.txt w]
puts $channel "Double-miss status bit on $design, slow corner, extracted wires"
puts $channel ""
puts $channel [format "%-36s %9s %9s  %s" "Paths" "base ps" "respin ps" "worst endpoint of the respin"]
foreach row $rows {
    puts $channel [format "%-36s %9s %9s  %s" {*}$row]
}
puts $channel ""
puts $channel "New paths through each new gate and buffer"
puts $channel [format "  %-18s %-22s %9s  %s" cell master "slack ps" endpoint]
foreach inst [concat $new_gates [lmap inst $used { if {$inst in $new_gates || [[$inst getMaster] isSequential]} continue; set inst }]] {
    lassign [worst_slack -through [pin_of $inst Y]] slack endpoint
    puts $channel [format "  %-18s %-22s %9s  %s" [$inst getName] [[$inst getMaster] getName] $slack $endpoint]
}
puts $channel ""
puts $channel "Sticky flop, read, clear and reset beside the status node"
foreach inst $status_gates {
    if {[string match BUF* [[$inst getMaster] getName]]} continue
    puts $channel [format "  %-18s %-22s %7s um from the status node" [$inst getName] [[$inst getMaster] getName] [microns [distance [center $inst] $status_point]]]
}
puts $channel ""
puts $channel "Spare cells used: [llength $used]"
foreach name [lsort -dictionary [lmap inst $used { $inst getName }]] {
    set inst [$block findInst $name]
    lassign [center $inst] x y
    puts $channel [format "  %-18s %-22s %8s %8s" $name [[$inst getMaster] getName] [microns $x] [microns $y]]
}
puts $channel ""
puts $channel [format "Touched nets: %d, longest wire %.1f um (%s), unrouted %d" [llength $touched] $longest $longest_net [llength $unrouted]]
puts $channel "Router violations after the reroute: $violations"
close $channel
puts [read [set channel [open $results/12_respin_report.txt]]]
close $channel

# Write the layout and the netlists, with the respin lane's GDS
write_respin [list build/respin/cls_lane/12_respin.gds]
write_respin_logic

if {[llength $unrouted] || $violations} {
    puts "respin: [llength $unrouted] touched nets unrouted and $violations router violations"
    exit 1
}
puts "respin: wrote $results/12_respin_report.txt"

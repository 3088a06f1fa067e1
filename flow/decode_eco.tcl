# Layout change on the routed base: the ring stop's register map decode
#
# The base was laid out from the ring stop before its decode of the whole
# register map. There one gate gives region_ok, the region field of the
# register address at 4 or below, and the stop reads it only in its address
# check. This stage finds that gate by its inputs and its function, puts the
# cells of the decode netlist in its place, legalizes them with every other
# cell held, routes the touched nets again and times the result.

source flow/common.tcl
source flow/eco_edits.tcl
puts "decode: $design"
load_stage_corners 10_eco
set ::clock_tree_built 1
time_on_wires $results/10_eco.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {name} {
    string map {\\ {}} $name
}

# The inverted output of one of the stop's registers
proc register_output {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "decode: no register $name in the base"
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "decode: $name drives nothing"
    }
    return $net
}

# The net that drives a pin, traced back through buffers
proc source_net {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# The value of a Liberty function for the given pin values
proc evaluate {function values} {
    set expression [string map {* " && " + " || " ! "!" ' ""} $function]
    dict for {pin value} $values {
        set expression [regsub -all "\\m$pin\\M" $expression $value]
    }
    expr $expression
}

# The stop's registers that the decode reads, as the decode's input names
set inputs [dict create]
for {set bit 0} {$bit < 4} {incr bit} {
    dict set inputs "region_n\[$bit\]" [register_output "u_stop.address\[[expr {28 + $bit}]\]\$_DFFE_PP_"]
    dict set inputs "opcode_n\[$bit\]" [register_output "u_stop.opcode\[$bit\]\$_DFFE_PP_"]
}
for {set bit 0} {$bit < 14} {incr bit} {
    dict set inputs "offset_n\[$bit\]" [register_output "u_stop.address\[$bit\]\$_DFFE_PP_"]
}

# Find the gate whose inputs are exactly the region field's four registers
set region_nets {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend region_nets [dict get $inputs "region_n\[$bit\]"]
}
set found {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set sources {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr outputs
            continue
        }
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        lappend sources [source_net $net]
    }
    if {$outputs == 1 && [llength $sources] && [lsort -unique $sources] eq [lsort -unique $region_nets]
        && [llength [lsort -unique $sources]] == 4} {
        lappend found $inst
    }
}
if {[llength $found] != 1} {
    error "decode: [llength $found] gates read exactly the region field, not one"
}
set gate [lindex $found 0]
set gate_name [$gate getName]
set gate_master [[$gate getMaster] getName]

# Check its function: region_ok is 1 for a region field of 4 or below
set output_pin ""
set input_pins [dict create]
foreach iterm [$gate getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
        set output_pin $pin
    } elseif {[$iterm isInputSignal]} {
        set source [source_net [$iterm getNet]]
        dict set input_pins $pin [lsearch -exact $region_nets $source]
    }
}
set function [get_property [lindex [get_lib_pins */$gate_master/$output_pin] 0] function]
for {set region 0} {$region < 16} {incr region} {
    set values [dict create]
    dict for {pin bit} $input_pins {
        dict set values $pin [expr {(($region >> $bit) & 1) ? 0 : 1}]
    }
    if {[evaluate $function $values] != ($region <= 4)} {
        error "decode: $gate_name ($gate_master, $output_pin = $function) is not region_ok at region $region"
    }
}
set region_ok [[$gate findITerm $output_pin] getNet]
puts "decode: $gate_name ($gate_master, $output_pin = $function) gives region_ok on [$region_ok getName]"

# Read the decode netlist: its cells, with each pin's net
set channel [open $results/decode/decode.v]
set text [read $channel]
close $channel
set cells {}
foreach {match master name body} [regexp -all -inline {(\S+_ASAP7_75t_\S+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins [dict create]
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        dict set pins $pin [string trim $net]
    }
    lappend cells [list $master $name $pins]
}
if {![llength $cells] || [regexp {\massign\M} $text]} {
    error "decode: $results/decode/decode.v has no cells, or an assign that this stage does not take"
}

# The loads of region_ok, and the points that the new cells sit among
set loads {}
set xs {}
set ys {}
foreach iterm [$region_ok getITerms] {
    if {[$iterm getInst] ne $gate} {
        lappend loads $iterm
    }
}
foreach net [concat [dict values $inputs] [list $region_ok]] {
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
}
set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

# Take out the gate and give its loads the decode's output
global_route -start_incremental
set touched {}
foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ne $region_ok} {
        lappend touched $net
    }
}
odb::dbInst_destroy $gate
lappend touched $region_ok

# Put the decode's cells in, with nets of their own for the inner signals
set names {}
set nets [dict create region_ok $region_ok]
dict for {port net} $inputs {
    dict set nets $port $net
}
foreach cell $cells {
    lassign $cell master_name name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "decode: no cell $master_name"
    }
    set inst_name decode_[string trim $name _]
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend names $inst_name
    dict for {pin net_name} $pins {
        if {![dict exists $nets $net_name]} {
            set net [odb::dbNet_create $block decode_[string trim $net_name _]]
            dict set nets $net_name $net
        }
        set net [dict get $nets $net_name]
        [$inst findITerm $pin] connect $net
        if {$net ni $touched} {
            lappend touched $net
        }
    }
}
global_connect
puts "decode: [llength $names] cells put in at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"

# Place them legally with every other cell held, and route the touched nets
foreach net [legalize_changed $names] {
    if {$net ni $touched} {
        lappend touched $net
    }
}
reroute_nets $touched $results/decode_drc.rpt

# Time the result on its own extraction
extract_routed_wires $results/10_decode.spef
report_tns > $results/decode_tns.txt
report_wns > $results/decode_wns.txt
report_worst_slack -max >> $results/decode_wns.txt
report_worst_slack -min >> $results/decode_wns.txt
report_checks -path_delay max -through [get_pins decode_*/*] -format full_clock_expanded > $results/decode_paths.txt
report_checks -path_delay min -through [get_pins decode_*/*] -format full_clock_expanded >> $results/decode_paths.txt
puts [read [set channel [open $results/decode_wns.txt]]]
close $channel

save_stage 10_decode

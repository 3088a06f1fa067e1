# Scan flop swap

source flow/common.tcl
puts "scan_swap: $design"
load_stage 2_pdn

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
    puts "scan_swap: no scan_en port"
    exit 1
}
set scan_enable [$port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $port connect $scan_enable
}

# Replace each flop by its scan twin under the same name. The twin keeps QN,
# so the stored polarity stays, and it has two more pins, which rules out an
# in-place master swap.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $name -> kind flavor]} continue
    set twin [$db findMaster [dict get $scan_twins $kind]_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        puts "scan_swap: no twin for [$inst getName] ($name)"
        exit 1
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
}
puts "scan_swap: $swapped flops swapped"

# Put the test enable of every scan flop and clock gate on scan_en. SI stays
# open until the chains are stitched after global placement.
set tied 0
set gates 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match SDFH* $name] && ![string match ICG* $name]} continue
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne "NULL"} {
        $enable disconnect
    }
    $enable connect $scan_enable
    if {[string match ICG* $name]} {
        incr gates
    } else {
        incr tied
    }
}
puts "scan_swap: SE of $tied scan flops and $gates clock gates on scan_en"

# Remove tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {!$loads} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scan_swap: $removed idle tie cells removed"

# Stop on any flop left without scan
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        incr plain
        puts "scan_swap: [$inst getName] ([$master getName]) has no scan"
    }
}
if {$plain} {
    exit 1
}

global_connect
check_supplies
save_stage 3_scan

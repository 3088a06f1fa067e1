# Spare cells

source flow/common.tcl
puts "spares: $design"
load_stage 4_stitch

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One cluster of gates, a flop and its tie cell
set cluster_cells {
    NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R
    XOR2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set cluster_area 0.0
foreach name [concat $cluster_cells [lindex $tie_low 0]] {
    set master [$db findMaster $name]
    set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Size the spares at 2% of the standard cell area, flops included
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set clusters [expr {int(ceil(0.02 * $cell_area / $cluster_area))}]
puts "spares: $clusters clusters of [format %.2f $cluster_area] um2 for [format %.0f $cell_area] um2 of cells"

# Find the free spots of an even grid over the core, outside the macros and their halos
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc free_spots {core macros columns rows} {
    set spots {}
    set step_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
    set step_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
            set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
            set inside 0
            foreach box $macros {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set inside 1
                }
            }
            if {!$inside} {
                lappend spots [list $x $y]
            }
        }
    }
    return $spots
}
set aspect [expr {([$core dy]) / double([$core dx])}]
set columns [expr {max(1, int(sqrt($clusters / $aspect)))}]
while {1} {
    set rows [expr {max(1, int(ceil($columns * $aspect)))}]
    set spots [free_spots $core $macros $columns $rows]
    if {[llength $spots] >= $clusters} break
    incr columns
}
set spots [lrange $spots 0 [expr {$clusters - 1}]]

# Add the clusters that the level reserves for a planned change
if {[llength [info procs level_spare_spots]]} {
    set reserved [level_spare_spots $block $dbu]
    puts "spares: [llength $reserved] clusters reserved by the level"
    set spots [concat $spots $reserved]
}

# Make the clusters. Inputs are tied low, gates keep dont_touch, and the flop
# stays on the clock and scan enable so that the tree and the chains can take it.
set clock_net [[$block findBTerm $clock_pin] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_gates {}
set count 0
foreach spot $spots {
    lassign $spot x y
    set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] spare_${count}_tie]
    set zero [odb::dbNet_create $block spare_${count}_zero]
    [$tie findITerm [lindex $tie_low 1]] connect $zero
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spare_gates [$tie getName]
    set index 0
    foreach name $cluster_cells {
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master spare_${count}_$index]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            switch [$mterm getName] {
                CLK { $iterm connect $clock_net }
                SE { $iterm connect $scan_enable }
                default { $iterm connect $zero }
            }
        }
        $inst setLocation [expr {$x + ($index % 5) * round(1.08 * $dbu)}] [expr {$y + ($index / 5) * round(0.27 * $dbu)}]
        $inst setPlacementStatus PLACED
        if {![$master isSequential]} {
            lappend spare_gates [$inst getName]
        }
        incr index
    }
    incr count
}
global_connect
foreach name $spare_gates {
    set_dont_touch [get_cells $name]
}
puts "spares: [llength $spots] clusters, [expr {[llength $spots] * [llength $cluster_cells]}] cells"

check_supplies
save_stage 5_spares

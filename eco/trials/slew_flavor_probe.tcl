# Probe: the slew of the top's three late loads with their two drivers
# swapped to SLVT, read on sign-off's extraction at the slow corner
#
# Reads the top's final database and the SS extraction of a whole sign-off
# run of it (SIGNOFF_SPEF), swaps the drivers in memory and prints slew and
# setup slack at each pin before and after; nothing is written. A flavor
# swap keeps the cell's outline and pins, so the extraction stays valid. Run
# from the repository's root with the layout tool (tools/README.rst), with
# DESIGN_NAME=cls_top and NUM_CORES=2.

source flow/common.tcl
read_db build/cls_top/11_final.odb
read_libraries
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SIGNOFF_SPEF)
proc show {when} {
    foreach pin {rebuffer82162/A _149228_/B1 _137154_/B2 rebuffer41504/A _124405_/Y} {
        set object [get_pins $pin]
        puts [format "probe: %s %s slew %.1f ps, slack %.1f ps" $when $pin \
            [get_property $object slew_max] [get_property $object slack_max]]
    }
}
show before
replace_cell _124405_ AO32x2_ASAP7_75t_SL
replace_cell rebuffer41503 BUFx6f_ASAP7_75t_SL
show after

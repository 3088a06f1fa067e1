# Stream-out

# Merge the cells' layouts into the routed design. The memories have no
# drawn layout in the kit.
set gds_files [lmap flavor {R L SL} { string cat $::platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds }]
foreach block $::block_views {
    lappend gds_files build/$block/11_final.gds
}
write_gds -tech $::platform/KLayout/asap7.lyt -cells $gds_files -allow_empty {fakeram.*} \
    {*}[expr {[llength $::block_views] ? [list -blocks $::block_views] : {}}] $::results/11_final.gds

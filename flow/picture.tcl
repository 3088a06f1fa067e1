# Layout picture

# Read the views and the level
set design $::env(DESIGN_NAME)
set stage $::env(STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$master.lef
}
if {$design eq "cls_top"} {
    read_lef build/cls_lane/cls_lane.lef
}

# Drop the supply grid, which would cover the cells in a batch picture
set channel [open build/$design/$stage.def]
set text [read $channel]
close $channel
regsub {\nSPECIALNETS .*?\nEND SPECIALNETS} $text "" text
file mkdir build/picture
set cells_only build/picture/${design}_cells.def
set channel [open $cells_only w]
puts -nonewline $channel $text
close $channel
read_def $cells_only

save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"

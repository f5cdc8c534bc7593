# Picture of a placed or routed database with the supply nets hidden

read_db $::env(PICTURE_DATABASE)
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]

# gui::set_display_controls only works with the GUI shown, so the supply nets are hidden through
# save_image's own options.
# Instances whose names match PICTURE_MARK (spare cells, for example) are highlighted. Selection
# needs the GUI, so such a picture is taken with -gui on an offscreen display.
if {[info exists ::env(PICTURE_MARK)]} {
  select -type Inst -name $::env(PICTURE_MARK) -highlight 0
}

file mkdir [file dirname $::env(PICTURE_FILE)]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true}]
# With cells marked, the signal and clock wires are hidden too, so that the marks show.
if {[info exists ::env(PICTURE_MARK)]} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -area $area -width 700 {*}$options $::env(PICTURE_FILE)
exit

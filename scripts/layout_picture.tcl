# Layout picture from a DEF
#
# Run headless with the GUI's drawing:
#   QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/layout_picture.tcl
# with PICTURE_DEF, PICTURE_LEFS (technology LEF first) and PICTURE_PNG set.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
puts "picture: [file tail $::env(PICTURE_DEF)] -> $::env(PICTURE_PNG)"

# Show cells, macros, blockages and pins, without the power grid and tracks
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Draw the die, 1200 pixels wide unless PICTURE_WIDTH says otherwise
set die [[ord::get_db_block] getDieArea]
set area {}
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [ord::dbu_to_microns $value]
}
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -area $area -width $width $::env(PICTURE_PNG)
exit

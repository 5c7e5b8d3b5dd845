# Picture of a routed database: macros, the routing on Metal3 and above, and the clock nets highlighted
read_db $::env(PICTURE_ODB)
gui::fit
gui::clear_selections
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Layers/Metal2" visible false
gui::set_display_controls "Misc/Instances/Pin Names" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "CLOCK" } {
    gui::highlight_net [$net getName] 2
  }
}
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution [expr { [lindex $area 2] / $::env(PICTURE_WIDTH) }]
save_image -resolution $resolution -area $area $::env(PICTURE_PNG)
exit

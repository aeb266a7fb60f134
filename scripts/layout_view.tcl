gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/*" visible true
# routing is drawn only when asked for (LAYOUT_ROUTING=1), as on a routed database it hides the cells
gui::set_display_controls "Shape Types/Routing/*" visible false
if { [info exists ::env(LAYOUT_ROUTING)] && $::env(LAYOUT_ROUTING) } {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}

# the spare cells (doc/spare_cells.rst) stand out in the first highlight colour
select -type Inst -name spare_* -highlight 0
gui::clear_selections

# one pixel for about 0.25 um
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr { $height / 900.0 }] $::env(LAYOUT_PNG)
exit

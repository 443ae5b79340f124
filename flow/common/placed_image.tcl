source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set die [[ord::get_db_block] getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
  die_x0 die_y0 die_x1 die_y1
save_image -area [list $die_x0 $die_y0 $die_x1 $die_y1] -resolution [expr {($die_y1 - $die_y0) / 1400.0}] \
  $::env(WORK_HOME)/$::env(DESIGN_NAME)_placed.png
exit

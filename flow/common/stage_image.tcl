source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(IMAGE_STAGE)
load_design $stage.odb $stage.sdc

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false

set die [[ord::get_db_block] getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
  die_x0 die_y0 die_x1 die_y1
set area [list $die_x0 $die_y0 $die_x1 $die_y1]
set resolution [expr {($die_y1 - $die_y0) / 1400.0}]

if {$stage eq "5_1_grt"} {
  if {![grt::have_routes]} {
    utl::error FLW 961 "$stage.odb holds no global route"
  }
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -area $area -resolution $resolution $::env(WORK_HOME)/$::env(DESIGN_NAME)_congestion.png
} else {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -area $area -resolution $resolution $::env(WORK_HOME)/$::env(DESIGN_NAME)_routed.png
}
exit

# Small picture of a level: cells and macros, and the signal wires once routed

source $::env(SCRIPTS_DIR)/load.tcl
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "3_place"}]
load_design $placed.odb 3_place.sdc

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
set picture placed.png
if {[string match 6_* $placed]} {
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  set picture routed.png
}

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution [expr {[ord::dbu_to_microns [$die dx]] / 2400.0}] \
  $::env(REPORTS_DIR)/$picture

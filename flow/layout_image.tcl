# Pictures of the placed layout

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
load_design $stage.odb 2_floorplan.sdc

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Cells, macros and pins
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Shape Types/Pins" visible true
save_image -area $area -width 2400 $::env(REPORTS_DIR)/${stage}_cells.png

# Power grid
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
save_image -area $area -width 2400 $::env(REPORTS_DIR)/${stage}_grid.png

# Routing demand estimate
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -width 2400 $::env(REPORTS_DIR)/${stage}_rudy.png

# Small picture: macros, pins and the placement density, which stays visible where single cells are too small
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 900 $::env(REPORTS_DIR)/${stage}_small.png

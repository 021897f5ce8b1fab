# Die one site wider to the east and core_clk one track east, which the floorplan check must reject

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + $site_width}] [$die yMax]
$block setDieArea $wider

# Next track of the pin's layer
set pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set centre [expr {([$box xMin] + [$box xMax]) / 2}]
set tracks [[$block findTrackGrid $layer] getGridX]
set index [lsearch -integer -exact $tracks $centre]
if {$index < 0} {
  utl::error FLW 934 "core_clk at x = $centre dbu is off the tracks of [$layer getName]."
}
set step [expr {[lindex $tracks [expr {$index + 1}]] - $centre}]
set bounds [list [expr {[$box xMin] + $step}] [$box yMin] [expr {[$box xMax] + $step}] [$box yMax]]
set status [$pin getPlacementStatus]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm core_clk]]
odb::dbBox_create $pin $layer {*}$bounds
$pin setPlacementStatus $status

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
puts "Widened the die by $site_width dbu and moved core_clk by $step dbu on [$layer getName] in $::env(FAULT_ODB)."

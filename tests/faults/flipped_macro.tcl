# Lane A's low value SRAM turned to face west, which the floorplan check must reject

source [file join [file dirname [info script]] .. .. flow macro_roles.tcl]
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set macro [find_macro value_low a]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
puts "Flipped [$macro getName] to R0 in $::env(FAULT_ODB)."

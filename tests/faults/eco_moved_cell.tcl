# The timing ECO's result with its first new or changed cell one site to the
# east, and its edits to match, which the ECO comparison must reject

read_db $::env(RESULTS_DIR)/5_7_timing_eco.odb
source $::env(RESULTS_DIR)/5_7_eco_edits.tcl
set block [ord::get_db_block]
if {[llength $eco_cells] == 0} {
  error "The ECO's edits hold no cell to move."
}
set site [[lindex [$block getRows] 0] getSite]
lassign [lindex $eco_cells 0] name master x y orient
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  error "The ECO's database lacks its cell $name."
}
set x [expr {$x + [$site getWidth]}]
$inst setLocation $x $y
lset eco_cells 0 [list $name $master $x $y $orient]

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
set edits [open $::env(FAULT_EDITS) w]
puts $edits "# Fault case of make eco_repeat_fault: the first cell one site east"
foreach name {eco_removed eco_cells eco_nets eco_deleted_nets} {
  puts $edits [list set $name [set $name]]
}
close $edits
puts "Moved $name one site east in $::env(FAULT_ODB)."

# A chain of delay buffers ahead of the clock input of lane B's regional gate

set delay_buffers 8
set delay_master BUFx2_ASAP7_75t_R

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set gate [$block findInst u_gate_lane_b/u_cell]
if {$gate eq "NULL"} {
  utl::error FLW 1110 "No clock gate u_gate_lane_b/u_cell."
}

# Delay chain between the trunk and the gate, placed on the gate
set master [[ord::get_db] findMaster $delay_master]
set input [$gate findITerm CLK]
set net [$input getNet]
lassign [$gate getLocation] x y
for {set index 1} {$index <= $delay_buffers} {incr index} {
  set buffer [odb::dbInst_create $block $master fault_gate_delay_$index]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block fault_gate_delay_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
$input disconnect
$input connect $net

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
puts "$delay_buffers buffers ahead of u_gate_lane_b/u_cell/CLK in $::env(FAULT_ODB)."

# A chain of delay buffers ahead of one leaf buffer of lane A's clock tree

set delay_buffers 8
set delay_master BUFx2_ASAP7_75t_R

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set gate [$block findInst u_gate_lane_a/u_cell]
if {$gate eq "NULL"} {
  utl::error FLW 958 "No clock gate u_gate_lane_a/u_cell."
}

# The leaf buffer below the gate with the most registers and macro clock pins, named as in timing reports
set leaf ""
set sinks {}
set queue [list [[$gate findITerm GCLK] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      lappend loads [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {[[$inst findITerm Y] getNet] ne "NULL"} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  set driver [[$net getFirstOutput] getInst]
  if {$driver ne $gate && [llength $loads] > [llength $sinks]} {
    set leaf $driver
    set sinks $loads
  }
}
if {$leaf eq ""} {
  utl::error FLW 958 "No leaf buffer below u_gate_lane_a/u_cell."
}

# Delay chain between the leaf buffer and its clock net
set master [[ord::get_db] findMaster $delay_master]
set input [$leaf findITerm A]
set net [$input getNet]
lassign [$leaf getLocation] x y
for {set index 1} {$index <= $delay_buffers} {incr index} {
  set buffer [odb::dbInst_create $block $master fault_delay_$index]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block fault_delay_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
$input disconnect
$input connect $net

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
set list_file [file rootname $::env(FAULT_ODB)]_sinks.txt
set stream [open $list_file w]
puts $stream [join $sinks \n]
close $stream
puts "$delay_buffers buffers ahead of [$leaf getName] in $::env(FAULT_ODB), its [llength $sinks] sinks in $list_file."

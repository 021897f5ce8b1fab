# Regional clock gates held open (FAULT_GATES, default lane A's): a tie cell
# drives each gate's enable net in place of the enable logic

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set gate_names [expr {[info exists ::env(FAULT_GATES)] ? $::env(FAULT_GATES) : "u_gate_lane_a"}]
set master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
if {$master eq "NULL"} {
  utl::error FLW 1012 "The kit has no TIEHIx1_ASAP7_75t_L."
}

foreach gate_name $gate_names {
  set gate ""
  foreach inst [$block getInsts] {
    if {[string match $gate_name/* [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
      set gate $inst
    }
  }
  if {$gate eq ""} {
    utl::error FLW 1010 "No clock gate under $gate_name."
  }
  set enable_net [[$gate findITerm ENA] getNet]
  set drivers [lmap iterm [$enable_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    utl::error FLW 1011 "The enable net [$enable_net getName] has [llength $drivers] drivers, expected one."
  }
  # The tie cell sits on the old driver, so the net keeps its routes; the overlap does not matter to power
  set driver [lindex $drivers 0]
  set logic [$driver getInst]
  set tie [odb::dbInst_create $block $master $gate_name/enable_tie]
  $tie setOrient [$logic getOrient]
  $tie setLocation {*}[$logic getLocation]
  $tie setPlacementStatus PLACED
  $driver disconnect
  [$tie findITerm H] connect $enable_net
  puts "Tied [$enable_net getName], the enable of [$gate getName], high in place of [$logic getName]."
}

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
puts "Wrote $::env(FAULT_ODB)."

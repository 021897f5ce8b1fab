# Lane A's clock gate bypassed: its loads moved onto the ungated core clock

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set gate ""
foreach inst [$block getInsts] {
  if {[string match u_gate_lane_a/* [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
    set gate $inst
  }
}
if {$gate eq ""} {
  utl::error FLW 980 "No clock gate under u_gate_lane_a."
}

set gated_net [[$gate findITerm GCLK] getNet]
set clock_net [[$gate findITerm CLK] getNet]
set moved 0
foreach iterm [$gated_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $clock_net
    incr moved
  }
}

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
puts "Moved $moved loads of [$gated_net getName] onto [$clock_net getName] in $::env(FAULT_ODB)."

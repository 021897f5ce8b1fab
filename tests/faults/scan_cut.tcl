# Chain 7 cut at its 200th flop, whose scan input is tied low

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Next scan flop after a net, through any buffers
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
    set outputs {}
    set inputs 0
    foreach term [[$iterm getInst] getITerms] {
      if {[$term isInputSignal]} {
        incr inputs
      } elseif {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend outputs $term
      }
    }
    if {$inputs == 1 && [llength $outputs] == 1} {
      set flop [next_flop [[lindex $outputs 0] getNet]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

set net [[$block findBTerm "scan_in\[7\]"] getNet]
for {set count 1} {$count <= 200} {incr count} {
  set flop [next_flop $net]
  if {$flop eq ""} {
    utl::error FLW 960 "Chain 7 ends after [expr {$count - 1}] flops."
  }
  set net [[$flop findITerm QN] getNet]
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_cut_tie]
set tie_net [odb::dbNet_create $block scan_cut_low]
[$tie findITerm L] connect $tie_net
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $tie_net
$tie setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
$tie setPlacementStatus PLACED

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
puts "Tied the scan input of [$flop getName] low in $::env(FAULT_ODB)."

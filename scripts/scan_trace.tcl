# Scan chain tracing through SI and QN, for the floorplan check and the chain list

proc port_bit {name bit} {
  return [[ord::get_db_block] findBTerm "$name\[$bit\]"]
}

proc chain_loads {net through_gates} {
  set loads {}
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst]
      continue
    }
    set inputs 0
    set output ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        incr inputs
      } elseif {[$term isOutputSignal]} {
        set output $term
      }
    }
    if {$output ne "" && [$output getNet] ne "NULL" && ($inputs == 1 || ($through_gates && $inputs == 2))} {
      lappend loads {*}[chain_loads [$output getNet] $through_gates]
    }
  }
  return $loads
}

# Clock port of a flop, traced once a clock net because a net before the tree has thousands of pins
proc flop_clock {flop} {
  global flop_clock_cache
  set pin [$flop findITerm CLK]
  set net [$pin getNet]
  if {![info exists flop_clock_cache($net)]} {
    set flop_clock_cache($net) [clock_port_of $pin]
  }
  return $flop_clock_cache($net)
}

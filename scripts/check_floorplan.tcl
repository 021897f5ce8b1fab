# Floorplan and scan rules of blanding_atr, held against a placed database

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir macro_roles.tcl]
source [file join $flow_dir clock_domains.tcl]

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc near {a b {tolerance 0.1}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
lassign [box_microns $core] core_left core_bottom core_right core_top
lassign [box_microns $die] die_left die_bottom die_right die_top
set centre [expr {($die_left + $die_right) / 2}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# Outline from the synthesized netlist's area
set synthesis [odb::dbDatabase_create]
odb::read_db $synthesis $::env(RESULTS_DIR)/1_synth.odb
set synthesized_area 0.0
foreach inst [[[$synthesis getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synthesized_area [expr {$synthesized_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $synthesized_area / $core_area}]
if {abs($utilization - $::env(PLANNED_UTILIZATION)) > 1.0} {
  fail [format "Utilization at the floorplan is %.1f%%, planned %s%%." $utilization $::env(PLANNED_UTILIZATION)]
}
set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
if {abs($aspect - 4.0) > 0.1} {
  fail [format "The core is %.2f times as wide as high, planned 4." $aspect]
}

# Macro orientations and rows: lane A as planned, lane B its mirror image
set planned_orientation {value_low MY mask_low R0 value_high MY mask_high R0 state_low R0 state_high R0
                         fifo_0 MY fifo_1 R0 fifo_2 MY fifo_3 R0}
foreach {role orientation} $planned_orientation {
  set inst_a [find_macro $role a]
  set inst_b [find_macro $role b]
  set mirrored [dict get {R0 MY MY R0} $orientation]
  if {[$inst_a getOrient] ne $orientation} {
    fail "Lane A $role ([$inst_a getName]) is [$inst_a getOrient], planned $orientation."
  }
  if {[$inst_b getOrient] ne $mirrored} {
    fail "Lane B $role ([$inst_b getName]) is [$inst_b getOrient], planned $mirrored."
  }
  lassign [box_microns [$inst_a getBBox]] a_left a_bottom a_right a_top
  lassign [box_microns [$inst_b getBBox]] b_left b_bottom b_right b_top
  if {![near $b_left [expr {$core_left + $core_right - $a_right}]] || ![near $b_bottom $a_bottom]} {
    fail "Lane B $role does not mirror lane A about the centre line."
  }
  if {$a_right > $centre || $b_left < $centre} {
    fail "$role of lane A is not west and that of lane B not east."
  }
  if {[string match fifo_* $role] && ![near $a_top $core_top]} {
    fail "Lane A $role does not stand in the north row."
  }
  if {[string match {[vm]*} $role] && ![near $a_bottom $core_bottom 0.01]} {
    fail "Lane A $role is not flush with the south core edge."
  }
}

# Faces across the channels, seen in lane A
foreach {west east middle} {value_low mask_low state_low value_high mask_high state_high fifo_0 fifo_1 {} fifo_2 fifo_3 {}} {
  lassign [box_microns [[find_macro $west a] getBBox]] - - west_right -
  lassign [box_microns [[find_macro $east a] getBBox]] east_left - - -
  if {$east_left - $west_right < 5} {
    fail "No pin channel between $west and $east."
  }
  if {$middle ne ""} {
    lassign [box_microns [[find_macro $middle a] getBBox]] middle_left - middle_right -
    if {$middle_left < $west_right || $middle_right > $east_left} {
      fail "$middle does not stand in the channel between $west and $east."
    }
  }
}

# Keep-outs: a soft blockage in each FIFO pin channel and its mouth, and no rows in the macro halos
foreach lane {a b} {
  foreach {west east} {fifo_0 fifo_1 fifo_2 fifo_3} {
    lassign [box_microns [[find_macro $west $lane] getBBox]] west_left west_bottom west_right -
    lassign [box_microns [[find_macro $east $lane] getBBox]] east_left - east_right -
    set channel_left [expr {min($west_right, $east_right)}]
    set channel_right [expr {max($west_left, $east_left)}]
    set covered 0
    foreach blockage [$block getBlockages] {
      lassign [box_microns [$blockage getBBox]] left bottom right top
      if {[$blockage isSoft] && $left <= $channel_left + 0.1 && $right >= $channel_right - 0.1 && $bottom < $west_bottom} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "Lane [string toupper $lane] has no keep-out over the pin channel between $west and $east and its mouth."
    }
  }
}
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_microns [$inst getBBox]] left bottom right top
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] row_left row_bottom row_right row_top
    if {$row_left < $right + $halo_x - 0.01 && $row_right > $left - $halo_x + 0.01
        && $row_bottom < $top + $halo_y - 0.01 && $row_top > $bottom - $halo_y + 0.01} {
      fail "Row [$row getName] lies in the halo of [$inst getName]."
      break
    }
  }
}

# Pins by interface and edge
proc pin_place {bterm} {
  global die_left die_bottom die_right die_top
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_microns $box] left bottom right top
      set x [expr {($left + $right) / 2}]
      set y [expr {($bottom + $top) / 2}]
      set edge [expr {$y > $die_top - 1 ? "north" : $y < $die_bottom + 1 ? "south" : $x < $die_left + 1 ? "west" : $x > $die_right - 1 ? "east" : "inside"}]
      return [list $edge $x $y [[$box getTechLayer] getRoutingLevel]]
    }
  }
  return {unplaced 0 0 0}
}

set max_level [[[[ord::get_db] getTech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_place $bterm] edge x y level
  if {$level > $max_level} {
    fail "Pin $name is on routing level $level, above M7."
  }
  set side [expr {$x < $centre ? "west" : "east"}]
  switch -glob -- $name {
    tapa_* - rxa_clk - rxa_rst_n { set planned {north west} }
    tapb_* - rxb_clk - rxb_rst_n { set planned {north east} }
    core_clk - core_rst_n { set planned {north centre} }
    trig_* { set planned {south centre} }
    test_mode - scan_en - scan_in* - scan_out* { set planned {south any} }
    ring_in* - ring_clk - ring_rst_n { set planned {west any} }
    ring_out* { set planned {east any} }
    default { set planned {none any} }
  }
  lassign $planned planned_edge planned_side
  if {$planned_side eq "centre"} {
    set placed_side [expr {abs($x - $centre) <= 12 ? "centre" : $side}]
  } else {
    set placed_side [expr {$planned_side eq "any" ? "any" : $side}]
  }
  if {$edge ne $planned_edge || $placed_side ne $planned_side} {
    fail "Pin $name is on the $edge edge ($side), planned $planned_edge ($planned_side)."
  }
}
foreach {clock reset} {core core_rst_n rxa rxa_rst_n rxb rxb_rst_n ring ring_rst_n} {
  lassign [pin_place [$block findBTerm $reset]] edge x y
  lassign [pin_place [$block findBTerm ${clock}_clk]] clock_edge clock_x_now clock_y
  if {$edge ne $clock_edge || abs($x - $clock_x_now) + abs($y - $clock_y) > 10} {
    fail "Reset $reset does not stand beside ${clock}_clk."
  }
}

# Supply pins only on the mesh, and M8 and M9 only for supplies
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {!$supply && [[$wire getTechLayer] getRoutingLevel] > $max_level} {
        fail "Signal net [$net getName] has a special wire on [[$wire getTechLayer] getName]."
      }
    }
  }
}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "Signals may route up to $::env(MAX_ROUTING_LAYER), planned M7."
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    fail "There is no $supply pin."
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        fail "$supply has a pin on [[$box getTechLayer] getName], planned M9."
      }
    }
  }
}
foreach layer {M8 M9} {
  set found 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
          set found 1
        }
      }
    }
  }
  if {!$found} {
    fail "The power mesh has no straps on $layer."
  }
}

# Scan chains, traced from each scan input through SI and QN to the scan output.
# Buffers that placement and repair put on the chain are passed through, and
# at the end also the test_mode gate.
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

set chain_limit 500
set in_chain {}
set chains 0
set longest 0
for {set bit 0} {[port_bit scan_in $bit] ne "NULL"} {incr bit} {
  set net [[port_bit scan_in $bit] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set next [lsearch -all -inline -index 0 [chain_loads $net 0] flop]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      fail "Chain $bit forks after [$net getName]."
    }
    set flop [lindex $next 0 1]
    if {[dict exists $in_chain $flop]} {
      fail "Flop [$flop getName] is on chains [dict get $in_chain $flop] and $bit."
      break
    }
    dict set in_chain $flop $bit
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$flops eq ""} {
    continue
  }
  incr chains
  set longest [expr {max($longest, [llength $flops])}]
  if {[llength $flops] > $chain_limit} {
    fail "Chain $bit holds [llength $flops] flops, more than $chain_limit."
  }
  set domains [lsort -unique [lmap flop $flops {clock_port_of [$flop findITerm CLK]}]]
  if {[llength $domains] != 1} {
    fail "Chain $bit mixes the clock domains $domains."
  }
  if {[string match *sync_first* [[lindex $flops end] getName]]} {
    fail "Chain $bit ends on the synchronizer's first stage [[lindex $flops end] getName]."
  }
  if {[list port "scan_out\[$bit\]"] ni [chain_loads $net 1]} {
    fail "Chain $bit does not reach scan_out\[$bit\] through the test_mode gate."
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $in_chain $inst]} {
    fail "Scan flop [$inst getName] is on no chain."
  }
}

puts [format "Floorplan: core %.1f x %.1f um, utilization at the floorplan %.1f%%, %d scan chains, the longest %d flops." \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $utilization $chains $longest]
foreach failure [lrange $failures 0 99] {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 932 "[llength $failures] floorplan rules failed on $odb_file."
}
puts "Floorplan rules hold on $odb_file."

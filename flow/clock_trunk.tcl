# Clock spine, trunk, regional gates and taps ahead of the tree builder

global macro_clock_pins
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set centre_x [expr {($core_left + $core_right) / 2}]
set trunk_y [expr {($core_bottom + $core_top) / 2}]
set trunk_buffer BUFx24_ASAP7_75t_SL
set tap_buffer BUFx12_ASAP7_75t_SL

# Clock wires on M5
set_wire_rc -clock -layer M5

# Macro clock pins wait outside the tree and join the register tree afterwards
set clock_nets {}
foreach pin [all_registers -clock_pins] {
  dict set clock_nets [[sta::sta_to_db_pin $pin] getNet] 1
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [dict exists $clock_nets [$iterm getNet]]} {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
utl::info FLW 940 "[llength $macro_clock_pins] macro clock pins taken off their clock nets."

proc move_to {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# A clock buffer fed from one net and driving the given pins on a new one
proc add_buffer {name master input output_name loads x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  move_to $inst $x $y
  return $output
}

proc x_of {iterm} {
  return [ord::dbu_to_microns [lindex [[$iterm getInst] getLocation] 0]]
}

# Lane centres from the pattern SRAMs
set lane_x {}
foreach side {west east} {
  set left {}
  set right {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
      continue
    }
    set box [$inst getBBox]
    set middle [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {($side eq "west") == ($middle < $centre_x)} {
      lappend left [ord::dbu_to_microns [$box xMin]]
      lappend right [ord::dbu_to_microns [$box xMax]]
    }
  }
  dict set lane_x $side [expr {([tcl::mathfunc::min {*}$left] + [tcl::mathfunc::max {*}$right]) / 2}]
}

# Regional gates, in the fastest flavor since the whole domain waits on them
set gates [dict create \
  west [$block findInst u_gate_lane_a/u_cell] \
  east [$block findInst u_gate_lane_b/u_cell] \
  centre [$block findInst u_gate_config/u_cell]]
dict for {side gate} $gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
}

# Spine from the pin south to mid-height
set root [[$block findBTerm core_clk] getNet]
set sinks [$root getITerms]
set trunk [add_buffer clock_spine $trunk_buffer $root core_clk_trunk $sinks $centre_x $trunk_y]

# Ungated registers by region: west lane, east lane, centre column
set ungated {west {} east {} centre {}}
set gate_clocks {}
dict for {side gate} $gates {
  lappend gate_clocks [$gate findITerm CLK]
}
foreach iterm $sinks {
  if {$iterm in $gate_clocks} {
    continue
  }
  set x [x_of $iterm]
  if {$x < [dict get $lane_x west] + 0.5 * ($centre_x - [dict get $lane_x west])} {
    dict lappend ungated west $iterm
  } elseif {$x > [dict get $lane_x east] - 0.5 * ([dict get $lane_x east] - $centre_x)} {
    dict lappend ungated east $iterm
  } else {
    dict lappend ungated centre $iterm
  }
}

# A gate and a tap at each lane centre, straight on the trunk. A buffer at the
# end of each arm cost more in its own delay than it saved on the wire.
foreach side {west east} {
  set x [dict get $lane_x $side]
  move_to [dict get $gates $side] [expr {$x + 2}] $trunk_y
  add_buffer clock_tap_$side $tap_buffer $trunk core_clk_tap_$side [dict get $ungated $side] [expr {$x - 2}] $trunk_y
}

# Configuration gate and centre tap beside the spine's foot
move_to [dict get $gates centre] [expr {$centre_x + 2}] $trunk_y
add_buffer clock_tap_centre $tap_buffer $trunk core_clk_tap_centre [dict get $ungated centre] [expr {$centre_x - 2}] $trunk_y

# Other clocks: gates stay on the root net, the ungated registers go on a tap at the pin
foreach clock {rxa_clk rxb_clk ring_clk} {
  set port [$block findBTerm $clock]
  set net [$port getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] < [llength [$net getITerms]]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $registers]
    add_buffer clock_tap_$clock $tap_buffer $net ${clock}_tap $registers \
      [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]]
  }
}

# Legal sites for the trunk, then the trunk and the gates stay put
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_spine* [$inst getName]] || [string match clock_tap_* [$inst getName]]
      || $inst in [dict values $gates]} {
    $inst setPlacementStatus FIRM
  }
}

# The tree builder makes subtrees only below the gates and taps
set tree_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {[string match clock_tap_* [$inst getName]]} {
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
  }
}
foreach clock {rxa_clk rxb_clk ring_clk} {
  if {[$block findNet ${clock}_tap] eq "NULL"} {
    lappend tree_nets [[[$block findBTerm $clock] getNet] getName]
  }
}
utl::info FLW 941 "Subtrees below [join $tree_nets {, }]."
# Clusters of up to 30 sinks on strong leaf buffers keep the lane subtrees shallow
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list [list $tap_buffer BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL] -root_buf $trunk_buffer \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 -clk_nets $tree_nets]

# Clock ECO on the routed database, in two rounds of a session each
# (CLOCK_ECO_ROUND): "wide" reroutes the trunk and the lane driver nets at
# twice the width and spacing; "balance" then balances the core_clk subtrees
# on the parasitics that extract.tcl wrote of the first round's database.
# Setup and hold are left to the timing ECO.

source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(CLOCK_ECO_ROUND)
if {$round eq "wide"} {
  load_design 5_4_route_base.odb 5_route.sdc
} elseif {$round eq "balance"} {
  load_design 5_5_clock_wide.odb 5_route.sdc
} else {
  utl::error FLW 967 "CLOCK_ECO_ROUND is $round, not wide or balance."
}
source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Layers and adjustments of the flow's global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] route_layers.tcl]

# Only new cells may move when the ECO legalizes
proc legalize {new_cells} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Detailed route of what the edits left unrouted, with the flow's arguments
proc reroute {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_clock_eco_drc.rpt -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 966 "The clock ECO left nets unrouted."
  }
}

# A net's driver pin off and on again, so that incremental global route takes the net
proc touch {net} {
  set driver [$net getFirstOutput]
  $driver disconnect
  $driver connect $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc add_delay_buffer {iterm name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  set input [$iterm getNet]
  $iterm disconnect
  $iterm connect $output
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lassign [[$iterm getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $inst [$input getName] [$output getName]]
}

# The delay buffer right ahead of a pin goes, and the pin takes its input net
proc remove_delay_buffer {iterm} {
  set net [$iterm getNet]
  set inst [[$net getFirstOutput] getInst]
  set input [[$inst findITerm A] getNet]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  return [$input getName]
}

proc delay_ahead {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  return [string match clock_delay_* [[$driver getInst] getName]]
}

if {$round eq "wide"} {

# A net named like an instance breaks the netlist that sign-off reads
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename [$inst getName]_net
  }
}

# Round 1: wide trunk and lane driver nets
create_ndr -name clock_wide -spacing {M4:M7 *2} -width {M4:M7 *2}
global_route -start_incremental
foreach driver {clock_spine clock_lane_a_driver clock_lane_b_driver} {
  set inst [$block findInst $driver]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "No clock buffer $driver in the routed database."
  }
  set net [[$inst findITerm Y] getNet]
  assign_ndr -ndr clock_wide -net [$net getName]
  touch $net
}
global_route -end_incremental -allow_congestion
reroute
utl::info FLW 962 "Trunk and lane driver nets rerouted at twice the width and spacing on M4 to M7."
orfs_write_db $::env(RESULTS_DIR)/5_5_clock_wide.odb
exit
}

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_clock_wide.spef
}

# Round 2: the lane branches, the configuration gate and the ungated taps of
# core_clk on one target, the lowest that every one of them can reach with
# the delay buffers that stand ahead of it
set groups {}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [sta::sta_to_db_pin $pin] $pin
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_lane_*_branch_* $name]} {
    set pins {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set below [[[$load getInst] findITerm Y] getNet]
      if {$below eq "NULL"} {
        continue
      }
      foreach sink [$below getITerms] {
        if {[dict exists $clock_pins $sink]} {
          lappend pins [dict get $clock_pins $sink]
        }
      }
    }
    dict set groups $name [list [$inst findITerm A] $pins]
  }
}
dict for {region pins} [clock_regions] {
  if {$region in {u_gate_config/u_cell clock_tap_centre clock_tap_west clock_tap_east}} {
    set inst [$block findInst $region]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    dict set groups $region [list $input $pins]
  }
}

# Nominal delay of each kind of delay buffer at the slow corner, in ps
set nominal {BUFx2_ASAP7_75t_SL 20.0 BUFx4_ASAP7_75t_L 30.0}
proc delay_master {iterm} {
  return [[[[[$iterm getNet] getFirstOutput] getInst] getMaster] getName]
}

sta::worst_slack_cmd max
set target 0.0
set means {}
dict for {name group} $groups {
  lassign $group input pins
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [sink_latency $pin slow max]}]
  }
  set mean [expr {$sum / [llength $pins]}]
  set removable 0.0
  set iterm $input
  while {[delay_ahead $iterm]} {
    set removable [expr {$removable + [dict get $nominal [delay_master $iterm]]}]
    set iterm [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
  }
  dict set means $name $mean
  set target [expr {max($target, $mean - $removable)}]
}

global_route -start_incremental
set new_cells {}
set changed {}
set index 0
dict for {name group} $groups {
  set mean [dict get $means $name]
  set input [lindex $group 0]
  set estimate $mean
  set removed 0
  while {[delay_ahead $input] && $estimate - $target > [dict get $nominal [delay_master $input]] / 2} {
    set estimate [expr {$estimate - [dict get $nominal [delay_master $input]]}]
    lappend changed [remove_delay_buffer $input]
    incr removed
  }
  set added 0
  while {$target - $estimate > [dict get $nominal BUFx2_ASAP7_75t_SL] / 2} {
    set estimate [expr {$estimate + [dict get $nominal BUFx2_ASAP7_75t_SL]}]
    lassign [add_delay_buffer $input clock_eco_delay_[incr index]] inst input_net output_net
    lappend new_cells $inst
    lappend changed $input_net $output_net
    incr added
  }
  utl::info FLW 963 [format "%s: mean %.1f ps, %d delay buffers removed, %d added." $name $mean $removed $added]
}
utl::info FLW 964 [format "Target %.1f ps, %d delay buffers added." $target [llength $new_cells]]

remove_fillers
legalize $new_cells
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
reroute

# Hold on the moved clock edges is repaired by the timing ECO that follows
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_5_clock_eco.odb

# Netlists and parasitics of the hand-off

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set folder $::env(HANDOFF_DIR)

# Cells without logic
# Fill, taps and decap have supply pins only.
set masters {}
set physical {}
set physical_instances 0
set macro_instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $masters $name]} {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    dict set masters $name $signal_pins
    if {$signal_pins == 0} {
      lappend physical $name
    }
  }
  if {[dict get $masters $name] == 0} {
    incr physical_instances
  }
  if {[$master isBlock]} {
    incr macro_instances
  }
}

# Netlists
write_verilog -remove_cells $physical [file join $folder blanding_atr.v]
write_verilog [file join $folder blanding_atr_physical.v]
write_verilog -include_pwr_gnd [file join $folder blanding_atr_pg.v]

# Figures the read-back compares against
set signal_ports 0
set supply_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_ports [$bterm getName]
  } else {
    incr signal_ports
  }
}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr signal_nets
  }
}
set instances [llength [$block getInsts]]
set channel [open [file join $::env(HANDOFF_WORK) expected.tsv] w]
puts $channel "database\t$::env(HANDOFF_ODB)"
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
puts $channel "die_um\t[expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]"
puts $channel "instances\t$instances"
puts $channel "logic_instances\t[expr {$instances - $physical_instances}]"
puts $channel "physical_instances\t$physical_instances"
puts $channel "macro_instances\t$macro_instances"
puts $channel "physical_masters\t[lsort $physical]"
puts $channel "masters\t[lsort [dict keys $masters]]"
puts $channel "signal_ports\t$signal_ports"
puts $channel "supply_ports\t[lsort $supply_ports]"
puts $channel "signal_nets\t$signal_nets"
puts $channel "slow_libraries\t$::env(SLOW_LIB_FILES)"
close $channel
utl::info FLW 1070 "Netlists of $instances instances, [expr {$instances - $physical_instances}] of them with logic,\
  $signal_ports signal ports and [llength $supply_ports] supply ports."

# Parasitics
# The kit's rules hold one RC corner, which sign-off extracts for each of its corners, so one SPEF serves SS, TT
# and FF.
set spef [file join $folder blanding_atr.spef]
if {[design_is_routed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
} else {
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
  }
  source [file join [file dirname [info script]] layer_rc.tcl]
  estimate_parasitics [expr {[grt::have_routes] ? "-global_routing" : "-placement"}] -spef_file $spef
  utl::warn FLW 1071 "[file tail $::env(HANDOFF_ODB)] is not routed, so $spef holds estimated parasitics."
}
utl::info FLW 1072 "Wrote $spef."

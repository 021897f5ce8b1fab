# Timing ECO on the routed database: slew, capacitance, setup and hold repaired
# on the parasitics that extract.tcl wrote of the routed database, then only
# the touched nets routed again. extract.tcl measures the result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_route_base.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Nets that an earlier attempt's detailed route could not reach (see below)
set reroute_file $::env(RESULTS_DIR)/5_7_reroute_nets.txt
set reroute_nets {}
if {[file exists $reroute_file]} {
  set list [open $reroute_file]
  set reroute_nets [lsort -unique [split [string trim [read $list]] "\n"]]
  close $list
}

# Layers and adjustments of the flow's global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] route_layers.tcl]

# The repairs estimate the nets that they change from the routing guides, so
# those estimates are set up before the extracted parasitics of the routed
# nets are read: without them, repair_timing stops with RSZ-0074 on this version
remove_fillers
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_route_base.spef
}

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 975 [format "%s, %s: setup WNS %.1f ps, hold WNS %.1f ps." $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}
report_slack "Before the ECO"

# Each instance's master and each net's pins, to find what the repairs changed
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
# On extracted parasitics a setup margin of 10 ps serves; the flow's larger
# margin before routing stands for the estimates' error
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_slack "After the repairs, changed nets estimated from global routes"

# New and resized cells move, the rest stays
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
# A net whose pins changed, by a new, removed, resized or moved cell or by
# swapped pins, is routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$moved} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set moved 1
        break
      }
    }
  }
  if {$moved && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
# Nets named by an earlier attempt's DRT-1231 are routed again as well
foreach name $reroute_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -allow_congestion
utl::info FLW 976 "[dict size $changed] cells added or resized, $rerouted nets to route again."

# On this version an ECO's detailed route can stop with DRT-1231 (a pin without
# an access point) on a net that the ECO did not touch. A second route in the
# same session began with 47,807 markers against 10,244 and did not converge,
# so the pins are read from this session's log (the error carries only its
# number), their nets are added to the reroute list, and the stage runs the
# session again from the start (flow.mk, at most four times).
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_7_timing_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  after 2000
  set added 0
  set log [open $::env(LOG_DIR)/5_7_1_timing_eco.log]
  set list [open $reroute_file a]
  foreach line [split [read $log] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getName] ni $reroute_nets} {
        puts $list [$net getName]
        utl::warn FLW 980 "Detailed route stopped at $pin; net [$net getName] joins the reroute list."
        incr added
      }
    }
  }
  close $list
  close $log
  utl::error FLW 979 "Detailed route of the timing ECO failed ($message); $added nets added to $reroute_file."
}
if {![design_is_routed]} {
  utl::error FLW 977 "The timing ECO left nets unrouted."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_7_timing_eco.odb

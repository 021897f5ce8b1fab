# Timing ECO on the routed database, second session: the edits that
# timing_eco.tcl chose (5_7_eco_edits.tcl) replayed on the routed database as
# it was, so that only the nets that they change lose their wires, and those
# nets routed again. extract.tcl measures the result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_route_base.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(RESULTS_DIR)/5_7_eco_edits.tcl

# Nets that an earlier attempt's detailed route could not reach (see below)
set reroute_file $::env(RESULTS_DIR)/5_7_reroute_nets.txt
set reroute_nets {}
if {[file exists $reroute_file]} {
  set list [open $reroute_file]
  set reroute_nets [lsort -unique [split [string trim [read $list]] "\n"]]
  close $list
}

# Signal nets named in the route stage's last marker report are routed again too
set marker_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $marker_file]} {
  set report [open $marker_file]
  foreach name [regexp -all -inline {net:(\S+)} [read $report]] {
    if {![string match net:* $name] && $name ni {VDD VSS}} {
      lappend reroute_nets $name
      utl::info FLW 986 "Net $name has a marker after the route stage and is routed again."
    }
  }
  close $report
}

# Layers and adjustments of the flow's global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] route_layers.tcl]

# The first session placed its cells with the fillers removed
remove_fillers
global_route -start_incremental

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "ECO edits name cell $name, which the routed database lacks."
  }
  return $inst
}

# New nets, then new cells and changed masters and places
foreach entry $eco_nets {
  lassign $entry name type pins
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
  }
}
set added 0
set changed 0
foreach entry $eco_cells {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 982 "ECO edits name master $master_name, which no library holds."
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $block $master $name]
    incr added
  } else {
    if {[[$inst getMaster] getName] ne $master_name} {
      $inst swapMaster $master
    }
    incr changed
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Pins onto their nets, in the order the first session left them
set rerouted {}
foreach entry $eco_nets {
  lassign $entry name type pins
  set net [$block findNet $name]
  foreach pin $pins {
    set slash [string last / $pin]
    set owner [string range $pin 0 [expr {$slash - 1}]]
    set term [string range $pin [expr {$slash + 1}] end]
    if {$owner eq "PIN"} {
      set bterm [$block findBTerm $term]
      if {$bterm eq "NULL"} {
        utl::error FLW 983 "ECO edits name port $term, which the routed database lacks."
      }
      if {[$bterm getNet] ne $net} {
        $bterm connect $net
      }
    } else {
      set iterm [[find_inst $owner] findITerm $term]
      if {$iterm eq "NULL"} {
        utl::error FLW 984 "ECO edits name pin $pin, which the routed database lacks."
      }
      set old [$iterm getNet]
      if {$old ne $net} {
        if {$old ne "NULL"} {
          lappend rerouted [$old getName]
        }
        $iterm connect $net
      }
    }
  }
  lappend rerouted $name
}

# Removed cells and nets
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend rerouted [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}
set deleted 0
foreach name $eco_deleted_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    utl::error FLW 985 "ECO edits delete net $name, which still has pins."
  }
  odb::dbNet_destroy $net
  incr deleted
}

# Nets named by an earlier attempt's DRT-1231 are routed again as well
foreach name $reroute_nets {
  lappend rerouted $name
}

# Cells that abut a new, resized or moved cell can lose the access point that
# their pins' old wires end on, and detailed route then stops on such a pin
# with DRT-1231 (the clean rebuild of a9a7f04: an SE pin in lane A's entry
# table, beside a hold buffer). Their signal and clock nets are routed again
# with the changed ones, so that the first attempt does not depend on the retry.
set eco_names {}
foreach entry $eco_cells {
  dict set eco_names [lindex $entry 0] 1
}
set site [[lindex [$block getRows] 0] getSite]
set reach [$site getWidth]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbours {}
foreach name [dict keys $eco_names] {
  set box [[$block findInst $name] getBBox]
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry left right inst
    if {$right >= [$box xMin] - $reach && $left <= [$box xMax] + $reach && ![dict exists $eco_names [$inst getName]]} {
      dict set neighbours [$inst getName] $inst
    }
  }
}
set neighbour_nets 0
foreach inst [dict values $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend rerouted [$net getName]
      incr neighbour_nets
    }
  }
}
utl::info FLW 987 "[dict size $neighbours] cells abut the ECO's cells; their $neighbour_nets pin nets are routed again."

# The wires of every changed net go; all other nets keep theirs
set count 0
foreach name [lsort -unique $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr count
}
global_connect
global_route -end_incremental -allow_congestion
utl::info FLW 976 "[llength $eco_removed] cells removed, $added added, $changed resized or moved, $deleted nets deleted, $count nets to route again."

# Every DRT-1231 that this design's ECO routes have met (seven pins in five runs
# of the run record) named the SE or SI pin of a scan flop that the ECO had not
# changed, on a net that kept its wires while rerouted nets passed by; wherever
# a session ran again with those nets' wires gone, they routed. So before the route, every net
# on a scan flop's SE or SI pin that lies within scan_pin_reach (2 um) of a
# guide of a net routed again loses its wires too and is routed afresh from its
# guides.
set scan_pin_reach 2000
set bin_size 10000
set guide_bins {}
foreach name [lsort -unique $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set x [expr {([$box xMin] - $scan_pin_reach) / $bin_size}]} {$x <= ([$box xMax] + $scan_pin_reach) / $bin_size} {incr x} {
      for {set y [expr {([$box yMin] - $scan_pin_reach) / $bin_size}]} {$y <= ([$box yMax] + $scan_pin_reach) / $bin_size} {incr y} {
        dict lappend guide_bins $x,$y [list [expr {[$box xMin] - $scan_pin_reach}] [expr {[$box yMin] - $scan_pin_reach}] \
          [expr {[$box xMax] + $scan_pin_reach}] [expr {[$box yMax] + $scan_pin_reach}]]
      }
    }
  }
}
set scan_nets {}
set scan_pins 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {SE SI} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [expr {$px / $bin_size}],[expr {$py / $bin_size}]
    if {![dict exists $guide_bins $key]} {
      continue
    }
    foreach reach [dict get $guide_bins $key] {
      lassign $reach x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        dict set scan_nets [$net getName] $net
        incr scan_pins
        break
      }
    }
  }
}
foreach net [dict values $scan_nets] {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 988 "$scan_pins scan pins lie near the guides of nets routed again; their [dict size $scan_nets] nets are routed afresh."

# On this version an ECO's detailed route can stop with DRT-1231 (a pin without
# an access point) on a net that the ECO did not touch. The pins are read from
# this session's log (the error carries only its number), their nets are added
# to the reroute list, and the stage runs this session again from the start
# (flow.mk, at most four times).
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_7_timing_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  after 2000
  set added 0
  set log [open $::env(LOG_DIR)/5_7_2_timing_eco_apply.log]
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

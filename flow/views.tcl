# Abstract and timing views of the final database, one corner a session

# Lines before the obstructions, and pin and obstruction rectangles by layer
proc lef_sections {file} {
  set head {}
  set pins {}
  set obstructions {}
  set section head
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq "  OBS"} {
      set section obstructions
    } elseif {$section eq "obstructions" && $line eq "  END"} {
      break
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      if {$section eq "head"} {
        set section pins
      }
    } elseif {[regexp {^\s+RECT } $line] && $section ne "head"} {
      dict lappend $section $layer [string trim $line]
    }
    if {$section ne "obstructions"} {
      lappend head $line
    }
  }
  close $channel
  return [list $head $pins $obstructions]
}

proc layer_rects {shapes layer} {
  if {[dict exists $shapes $layer]} {
    return [dict get $shapes $layer]
  }
  return {}
}

# Ports of the database by name
proc block_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] $bterm
  }
  return $ports
}

proc report_problems {problems view number} {
  if {$problems eq ""} {
    return
  }
  foreach line [lrange $problems 0 19] {
    puts "FAIL: $line"
  }
  utl::error FLW $number "[llength $problems] problems in $view."
}

proc check_abstract {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[[ord::get_db] findMaster blanding_atr] ne "NULL"} {
    utl::error FLW 1050 "The session already holds a macro blanding_atr."
  }
  read_lef -library $file
  set master [[ord::get_db] findMaster blanding_atr]
  if {$master eq "NULL"} {
    utl::error FLW 1051 "$file has no macro blanding_atr."
  }
  set problems {}

  # Outline
  set die [$block getDieArea]
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend problems "size [$master getWidth] by [$master getHeight], the die is [$die dx] by [$die dy]"
  }

  # Pins on their layers and positions
  set ports [block_ports]
  set pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set pins $name 1
    if {![dict exists $ports $name]} {
      lappend problems "pin $name is no port of the database"
      continue
    }
    set pin_shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set port_shapes {}
    foreach bpin [[dict get $ports $name] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend port_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set pin_shapes [lsort -unique $pin_shapes]
    set port_shapes [lsort -unique $port_shapes]
    if {$pin_shapes ne $port_shapes} {
      lappend problems "pin $name at [lrange $pin_shapes 0 1], the port at [lrange $port_shapes 0 1]"
    }
  }
  foreach name [dict keys $ports] {
    if {![dict exists $pins $name]} {
      lappend problems "port $name has no pin"
    }
  }

  # Signal layers obstructed over the whole outline
  set covered {}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level <= $top_level && [$layer getName] ni $covered} {
      lappend problems "layer [$layer getName] is not obstructed over the whole block"
    }
  }

  report_problems $problems $file 1052
  utl::info FLW 1053 "$file: [llength [$master getMTerms]] pins on the layers and at the places of the database's ports,\
    layers up to $::env(MAX_ROUTING_LAYER) obstructed."
}

proc check_model {file mode} {
  set before [get_libs -quiet *]
  read_liberty $file
  set library [lmap library [get_libs *] {expr {$library in $before ? [continue] : $library}}]
  if {[llength $library] != 1} {
    utl::error FLW 1054 "$file gave [llength $library] libraries, expected one."
  }
  set cell [$library find_liberty_cell blanding_atr]
  if {$cell eq "NULL"} {
    utl::error FLW 1055 "$file has no cell blanding_atr."
  }
  set problems {}

  # Pins and directions, buses bit by bit
  set ports [block_ports]
  set pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    }
    foreach bit $bits {
      set name [$bit name]
      dict set pins $name 1
      if {![dict exists $ports $name]} {
        lappend problems "pin $name is no port of the database"
        continue
      }
      set bterm [dict get $ports $name]
      set direction [string toupper [sta::liberty_port_direction $bit]]
      if {[$bterm getSigType] ni {POWER GROUND} && $direction ne [$bterm getIoType]} {
        lappend problems "pin $name is [string tolower $direction], the port [string tolower [$bterm getIoType]]"
      }
    }
  }
  $iterator finish
  foreach name [dict keys $ports] {
    if {![dict exists $pins $name]} {
      lappend problems "port $name has no pin"
    }
  }

  # Setup and hold of every budgeted input against its clock
  # In the shift mode the ring and scan_en must have their checks, and the taps may have them.
  set checks {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set from] ne "NULL" && [$arc_set role] in {setup hold}} {
      dict set checks [[$arc_set to] name] [[$arc_set from] name] [$arc_set role] 1
    }
  }
  set clocked_inputs {tapa_* rxa_clk tapb_* rxb_clk ring_in* ring_clk}
  if {$mode eq "shift"} {
    set clocked_inputs {ring_in* ring_clk scan_en core_clk}
  }
  set inputs 0
  foreach {pattern clock} $clocked_inputs {
    foreach name [dict keys $ports $pattern] {
      incr inputs
      foreach role {setup hold} {
        if {![dict exists $checks $name $clock $role]} {
          lappend problems "input $name has no $role check against $clock"
        }
      }
    }
  }

  # Clock to output arcs
  # trig_entry[4] is tied low, because a lane's 12 entries number in four bits.
  set outputs {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set from] ne "NULL" && [$arc_set role] ni {setup hold}} {
      dict set outputs [[$arc_set to] name] [[$arc_set from] name] 1
    }
  }
  set clocked_outputs 0
  foreach {pattern clock} {trig_* core_clk ring_out* ring_clk} {
    foreach name [dict keys $ports $pattern] {
      if {[dict exists $outputs $name $clock]} {
        incr clocked_outputs
      } elseif {$name ne "trig_entry\[4\]"} {
        lappend problems "output $name has no arc from $clock"
      }
    }
  }

  # Scan ports, timed in the shift mode only
  set scan_ports 0
  if {$mode eq "shift"} {
    foreach name [dict keys $ports scan_in*] {
      incr scan_ports
      set roles {}
      if {[dict exists $checks $name]} {
        dict for {clock clock_roles} [dict get $checks $name] {
          lappend roles {*}[dict keys $clock_roles]
        }
      }
      foreach role {setup hold} {
        if {$role ni $roles} {
          lappend problems "scan input $name has no $role check"
        }
      }
    }
    foreach name [dict keys $ports scan_out*] {
      incr scan_ports
      if {![dict exists $outputs $name]} {
        lappend problems "scan output $name has no arc from a clock"
      }
    }
  }

  report_problems $problems $file 1056
  utl::info FLW 1057 "$file: [dict size $pins] pins as in the database, setup and hold on $inputs inputs,\
    arcs to $clocked_outputs outputs, $scan_ports scan ports with arcs ($mode mode)."
}

suppress_message STA 1212
read_db [file join $::env(RESULTS_DIR) $::env(VIEWS_ODB)]

# Views read back in a session of their own
# The functional and shift models of the block have different arcs, which OpenSTA reports on every one (STA-1111).
if {[info exists ::env(VIEWS_CHECK)]} {
  suppress_message STA 1111
  foreach file $::env(VIEWS_CHECK) {
    if {![file exists $file]} {
      utl::error FLW 1059 "$file does not exist."
    }
    if {[file extension $file] eq ".lef"} {
      check_abstract $file
    } elseif {[info exists ::env(VIEWS_CHECK_SHIFT)] && $file in $::env(VIEWS_CHECK_SHIFT)} {
      check_model $file shift
    } else {
      check_model $file func
    }
  }
  exit
}

set corner $::env(VIEWS_CORNER)
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
set model_file [file join $::env(RESULTS_DIR) blanding_atr_$corner.lib]
if {[info exists ::env(VIEWS_LIB)]} {
  set model_file $::env(VIEWS_LIB)
}

# Libraries of the corner
# The configuration lists the slow and fast corners only. The typical one is the platform's list and the macros.
if {$corner eq "typical"} {
  set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libraries $::env([string toupper $corner]_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}

# Constraints of the mode as sign-off reads them, without the port drivers
# The flow's environment names SCRIPTS_DIR, which gives func.sdc the flow's scan port delays. Without it the
# functional case analysis applies.
# write_timing_model counts an input's driving cell into every arc from it, and a clock port's into every arc of
# its clock, where the parent design brings its own drivers. set_driving_cell is ignored while the constraints
# are read, so the port budgets are measured on clock trees driven by an ideal edge at the port.
unset -nocomplain ::env(SCRIPTS_DIR)
set ::clock_tree_built 1
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc [file join [file dirname [file dirname [file normalize [info script]]]] constraints $mode.sdc]
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# Parasitics
# Read after the constraints. The extraction annotates no timing corner of this session, so its SPEF is read back.
if {[info exists ::env(VIEWS_SPEF)]} {
  read_spef $::env(VIEWS_SPEF)
} elseif {[design_is_routed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef_file [file join $::env(OBJECTS_DIR) blanding_atr_views_$corner.spef]
  write_spef $spef_file
  read_spef $spef_file
} elseif {[grt::have_routes]} {
  source [file join [file dirname [info script]] layer_rc.tcl]
  estimate_parasitics -global_routing
  utl::warn FLW 1058 "$::env(VIEWS_ODB) is not routed, so the $corner model rests on parasitics estimated from the global route."
} else {
  source [file join [file dirname [info script]] layer_rc.tcl]
  # Clock wires on M5, as the tree stage estimates them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  utl::warn FLW 1058 "$::env(VIEWS_ODB) has no routes, so the $corner model rests on parasitics estimated from the placement."
}

# Every driver with a load annotated, unless the model rests on estimates
# Outputs that drive nothing (spare macro read bits, the tree's dummy loads, unused tie outputs) have no wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split [string trim $annotation] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated]} {
  utl::error FLW 1061 "Unparsed parasitic annotation report: [lindex $lines 0]"
}
set loaded {}
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially unannotated drivers\.$} $name -> partial]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    utl::error FLW 1061 "Unparsed parasitic annotation line: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
if {![info exists partial]} {
  utl::error FLW 1061 "The parasitic annotation report has no count of partially annotated drivers."
}
if {[design_is_routed] && [llength $loaded] + $partial > 0} {
  utl::error FLW 1062 "[llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 4]) and $partial partly\
    annotated in the $corner session."
}
utl::info FLW 1063 "$unannotated drivers without parasitics in the $corner session, [llength $loaded] of them with loads."

write_timing_model -library_name [file rootname [file tail $model_file]] -cell_name blanding_atr $model_file
utl::info FLW 1060 "Wrote the $mode model at the $corner corner to $model_file."

# Abstract, once, in the slow functional session
# Signal layers are obstructed over the whole block. Above them the supply mesh is drawn as built, and the
# rectangles that are supply pins are left out of the obstructions.
if {$corner eq "slow" && $mode eq "func"} {
  set occupied_file [file join $::env(OBJECTS_DIR) blanding_atr_occupied.lef]
  set drawn_file [file join $::env(OBJECTS_DIR) blanding_atr_drawn.lef]
  write_abstract_lef -bloat_occupied_layers $occupied_file
  write_abstract_lef -bloat_factor 0 $drawn_file
  lassign [lef_sections $occupied_file] head pins occupied
  lassign [lef_sections $drawn_file] - - drawn

  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set lines [concat $head [list "  OBS"]]
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    set level [$layer getRoutingLevel]
    if {$level < 1} {
      continue
    }
    if {$level <= $top_level} {
      set rects [layer_rects $occupied $name]
    } else {
      set rects [lmap rect [layer_rects $drawn $name] {expr {$rect in [layer_rects $pins $name] ? [continue] : $rect}}]
    }
    if {$rects ne ""} {
      lappend lines "    LAYER $name ;"
      foreach rect $rects {
        lappend lines "     $rect"
      }
    }
  }
  lappend lines "  END" "END blanding_atr" "END LIBRARY"
  set abstract_file [file join $::env(RESULTS_DIR) blanding_atr.lef]
  if {[info exists ::env(VIEWS_LEF)]} {
    set abstract_file $::env(VIEWS_LEF)
  }
  set channel [open $abstract_file w]
  puts $channel [join $lines \n]
  close $channel
}

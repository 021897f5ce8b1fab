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

  # Pins and their layers
  set ports [block_ports]
  set pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set pins $name 1
    if {![dict exists $ports $name]} {
      lappend problems "pin $name is no port of the database"
      continue
    }
    set pin_layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
    set port_layers {}
    foreach bpin [[dict get $ports $name] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend port_layers [[$box getTechLayer] getName]
      }
    }
    set pin_layers [lsort -unique $pin_layers]
    set port_layers [lsort -unique $port_layers]
    if {$pin_layers ne $port_layers} {
      lappend problems "pin $name on [join $pin_layers], the port on [join $port_layers]"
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
  utl::info FLW 1053 "$file: [llength [$master getMTerms]] pins as in the database, layers up to $::env(MAX_ROUTING_LAYER) obstructed."
}

proc check_model {file} {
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

  # Setup and hold of every tap input against its clock
  set checks {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set from] ne "NULL" && [$arc_set role] in {setup hold}} {
      dict set checks [[$arc_set to] name] [[$arc_set from] name] [$arc_set role] 1
    }
  }
  set taps 0
  foreach {pattern clock} {tapa_* rxa_clk tapb_* rxb_clk} {
    foreach name [dict keys $ports $pattern] {
      incr taps
      foreach role {setup hold} {
        if {![dict exists $checks $name $clock $role]} {
          lappend problems "tap input $name has no $role check against $clock"
        }
      }
    }
  }

  report_problems $problems $file 1056
  utl::info FLW 1057 "$file: [dict size $pins] pins as in the database, setup and hold on $taps tap inputs."
}

suppress_message STA 1212
read_db [file join $::env(RESULTS_DIR) $::env(VIEWS_ODB)]

# Views read back in a session of their own
if {[info exists ::env(VIEWS_CHECK)]} {
  foreach file $::env(VIEWS_CHECK) {
    if {![file exists $file]} {
      utl::error FLW 1059 "$file does not exist."
    }
    if {[file extension $file] eq ".lef"} {
      check_abstract $file
    } else {
      check_model $file
    }
  }
  exit
}

set corner $::env(VIEWS_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

# Parasitics
if {[design_is_routed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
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

# Functional constraints as sign-off reads them
# The flow's environment names SCRIPTS_DIR, which gives the constraints the flow's scan port delays. Without it
# they apply the functional case analysis.
unset ::env(SCRIPTS_DIR)
set ::clock_tree_built 1
read_sdc [file join [file dirname [file dirname [file normalize [info script]]]] constraints func.sdc]
set_propagated_clock [all_clocks]

# write_timing_model counts an input's driving cell into every arc from it, and a clock port's into every arc of
# its clock, where the parent design brings its own drivers. OpenSTA can't unset a driving cell, so each input
# gets a null one (which write_sdc can't print afterwards).
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
write_timing_model -library_name blanding_atr_$corner -cell_name blanding_atr \
  [file join $::env(RESULTS_DIR) blanding_atr_$corner.lib]

# Abstract, once, in the slow session
# Signal layers are obstructed over the whole block. Above them the supply mesh is drawn as built, and the
# rectangles that are supply pins are left out of the obstructions.
if {$corner eq "slow"} {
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
  set channel [open [file join $::env(RESULTS_DIR) blanding_atr.lef] w]
  puts $channel [join $lines \n]
  close $channel
}

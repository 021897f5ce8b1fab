# Hold buffers of a database by class of the endpoints that they delay
#
# A hold buffer is an instance that the resizer's hold repair named hold<N>, at
# the top or inside a module (tree stage and timing ECO alike). Each is followed downstream through
# further buffers and inverters to the pins that end its path, and classed by the first
# rule that matches:
#   scan_shift    a scan input (SI) of a scan flop
#   pattern_sram  an input of a pattern SRAM (fakeram7_64x256)
#   state_regfile an input of a match-state register file (fakeregfile_32x46)
#   fifo_regfile  an input of a beat FIFO register file (fakeregfile_64x64)
#   tap_ports     a path that starts at a tapa_* or tapb_* input port
#   other         anything else
# The script stops with an error where it finds no hold buffer at all, since
# a name change in the resizer would otherwise read as zero.
#
# Standalone, it reads HOLD_ODB and writes HOLD_REPORT. Sourced into a session
# without HOLD_ODB, it only defines hold_buffer_table.

proc is_hold {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

# Buffers and inverters pass a path on: the scan flops have only QN, so most
# functional paths end on an inverter ahead of the endpoint
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Pins at the end of the buffer chain below a hold buffer: {master pin} pairs, or {port name}
proc end_loads {inst} {
  set ends {}
  set queue [list $inst]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    set net [output_net $current]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ends [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend queue $load
      } else {
        lappend ends [list [[$load getMaster] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  return $ends
}

# Input port at the start of the buffer chain above a hold buffer, or ""
proc start_port {inst} {
  set current $inst
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [input_net $current]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set current [$driver getInst]
  }
  return ""
}

proc hold_buffer_table {file label} {
  set block [ord::get_db_block]
  set classes {scan_shift pattern_sram state_regfile fifo_regfile tap_ports other}
  set counts [dict create]
  set areas [dict create]
  foreach class $classes {
    dict set counts $class 0
    dict set areas $class 0.0
  }
  set total 0
  foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
      continue
    }
    incr total
    set ends [end_loads $inst]
    set class other
    if {[lsearch -exact -index 1 $ends SI] >= 0 && [lsearch -glob -index 0 $ends SDF*] >= 0} {
      set class scan_shift
    } elseif {[lsearch -exact -index 0 $ends fakeram7_64x256] >= 0} {
      set class pattern_sram
    } elseif {[lsearch -exact -index 0 $ends fakeregfile_32x46] >= 0} {
      set class state_regfile
    } elseif {[lsearch -exact -index 0 $ends fakeregfile_64x64] >= 0} {
      set class fifo_regfile
    } elseif {[string match tap?_* [start_port $inst]]} {
      set class tap_ports
    }
    dict incr counts $class
    set master [$inst getMaster]
    dict set areas $class [expr {[dict get $areas $class] + \
      [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  if {$total == 0} {
    utl::error FLW 990 "No instance named hold<N> in the database: hold buffers can't be counted."
  }

  # Cells other than physical ones (taps, fill, decap) and their area
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAP* [$master getName]] || [string match FILL* [$master getName]]
        || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }

  set report [open $file w]
  puts $report "# Hold buffers by class (scripts/hold_buffers.tcl) of $label"
  puts $report [format "%-16s %8s %10s" class buffers area_um2]
  foreach class $classes {
    puts $report [format "%-16s %8d %10.2f" $class [dict get $counts $class] [dict get $areas $class]]
  }
  set hold_area 0.0
  foreach class $classes {
    set hold_area [expr {$hold_area + [dict get $areas $class]}]
  }
  puts $report [format "%-16s %8d %10.2f" total $total $hold_area]
  puts $report [format "%-16s %8d %10.2f" standard_cells $cells $cell_area]
  close $report
  utl::info FLW 991 "$total hold buffers in [llength $classes] classes, see $file."
}

if {[info exists ::env(HOLD_ODB)]} {
  read_db $::env(HOLD_ODB)
  hold_buffer_table $::env(HOLD_REPORT) $::env(HOLD_ODB)
}

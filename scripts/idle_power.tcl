# Power of a database in activity windows, at the typical corner

set platform $::env(FLOW_HOME)/platforms/asap7
set root [file dirname [file dirname [file normalize [info script]]]]
set macro_masters {fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64}

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Typical libraries, all three threshold flavors, and the macros' one view
set libraries {}
foreach path [lsort [glob -nocomplain $platform/lib/NLDM/*_TT_nldm_*.lib*]] {
  if {[regexp {_(R|L|SL)VT_TT_} $path] && ![string match *FAKE* $path]} {
    lappend libraries $path
  }
}
if {[llength $libraries] != 15} {
  utl::error FLW 1000 "Found [llength $libraries] typical Liberty files of the kit, expected 15."
}
foreach master $macro_masters {
  lappend libraries $platform/lib/NLDM/$master.lib
}
foreach path $libraries {
  read_liberty $path
}

# Every cell with signal pins needs a Liberty view
set pins 0
set macros {}
set masters {}
foreach inst [$block getInsts] {
  set signal_pins [llength [lmap iterm [$inst getITerms] {
    expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm}}]]
  if {$signal_pins == 0} {
    continue
  }
  incr pins $signal_pins
  set master [[$inst getMaster] getName]
  dict set masters $master 1
  if {[regexp {^(fakeram7_|fakeregfile_)} $master]} {
    lappend macros [$inst getName]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr pins
  }
}
set missing [lmap master [dict keys $masters] {expr {[get_lib_cells -quiet */$master] eq "" ? $master : [continue]}}]
if {$missing ne ""} {
  utl::error FLW 1001 "Cells without a Liberty view: $missing."
}

# Macros as timing objects, found by cell, since get_cells reads the brackets in their names as patterns
set macro_cells {}
foreach master $macro_masters {
  lappend macro_cells {*}[get_cells -quiet -filter "ref_name == $master"]
}
if {[llength $macro_cells] != [llength $macros]} {
  utl::error FLW 1005 "Found [llength $macro_cells] macros by their Liberty cells and [llength $macros] in the database."
}

read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

# Extracted parasitics when the database is routed, else estimated ones
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]] > 0} {
    set guided 1
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $::env(POWER_WORK) parasitics.spef]
  write_spef $spef
  read_spef $spef
  puts "PARASITICS extracted"
} else {
  set ::env(PLATFORM_DIR) $platform
  source $root/flow/layer_rc.tcl
  if {$guided} {
    estimate_parasitics -global_routing
    puts "PARASITICS estimated from global routes"
  } else {
    estimate_parasitics -placement
    puts "PARASITICS estimated from placement"
  }
}

# Both dumps declare the same signals, so each read replaces every activity of the one before
foreach {window dump} $::env(POWER_WINDOWS) {
  set text [captured {read_vcd -scope $::env(POWER_SCOPE) $dump}]
  if {![regexp {Annotated (\d+) pin activities} $text -> annotated]} {
    utl::error FLW 1002 "Unparsed output of read_vcd for $dump: $text"
  }

  set text [captured {report_power -format json -digits 6}]
  if {![regexp {"Total":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $text -> total]} {
    utl::error FLW 1003 "Unparsed power report for $window: $text"
  }
  set text [captured {report_power -instances $macro_cells -format json -digits 6}]
  set macro_totals [regexp -all -inline {"total":\s*[-+0-9.eE]+} $text]
  if {[llength $macro_totals] != [llength $macros] || [llength $macros] == 0} {
    utl::error FLW 1004 "The power report of $window lists [llength $macro_totals] of [llength $macros] macros."
  }
  set macro 0.0
  foreach entry $macro_totals {
    regexp {([-+0-9.eE]+)$} $entry -> value
    set macro [expr {$macro + $value}]
  }
  puts [format "POWER %s total_w %.6e macro_w %.6e annotated %d pins %d" $window $total $macro $annotated $pins]
}

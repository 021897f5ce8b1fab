# Constraints, macros and supplies of the globally placed design

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set failures {}

# The flow's own SDC must name only objects that exist
tee -quiet -variable sdc_log [list read_sdc $::env(SDC_FILE)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {ERROR STA-\d+|WARNING STA-\d+.* not found} $line]} {
    lappend failures "SDC: $line"
  }
}

# Every endpoint constrained, every register clocked
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

# Macros placed, fixed, inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "Macro $name is [$inst getPlacementStatus]."
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "Macro $name lies outside the core."
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "Macro $name is off the manufacturing grid."
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "Macros $name and [$other getName] overlap."
    }
  }
  lappend macros $inst
}

# Supply pins on the supply nets, and the grid reaching every macro
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend failures "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "Power grid $net: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts $failure
}
if {[llength $failures] > 0} {
  utl::error FLW 930 "[llength $failures] setup checks failed."
}
utl::info FLW 931 "Constraints, macros and supplies are clean."

# Cell, area and register counts of the synthesized netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
source [file dirname [info script]]/clock_domains.tcl

set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set flavors {}
set clock_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    dict incr flavors $flavor
    if {[string match ICG* [$master getName]]} {
      incr clock_gates
    }
  }
}

set report [open $::env(REPORTS_DIR)/synth_summary.txt w]
puts $report [format "%-24s %10d" "Standard cells" $cells]
puts $report [format "%-24s %10.1f um2" "Cell area" $cell_area]
puts $report [format "%-24s %10d" "Macros" $macros]
puts $report [format "%-24s %10.1f um2" "Macro area" $macro_area]
puts $report [format "%-24s %10d" "Clock gates" $clock_gates]
dict for {flavor count} $flavors {
  puts $report [format "%-24s %10d  %5.1f%%" "Cells of flavor $flavor" $count [expr {100.0 * $count / $cells}]]
}
dict for {clock registers} [register_domains] {
  set async 0
  foreach inst $registers {
    if {[$inst findITerm RESETN] ne "NULL"} {
      incr async
    }
  }
  puts $report [format "%-24s %10d  (%d with asynchronous reset)" "Registers on $clock" [llength $registers] $async]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/synth_summary.txt]

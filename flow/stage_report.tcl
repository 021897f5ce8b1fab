# Figures of a stage: size, flavors, slack and clock latency at each corner

source [file join [file dirname [info script]] clock_report.tcl]

proc report_stage {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  set file $::env(REPORTS_DIR)/${stage}_summary.txt
  set report [open $file w]
  puts $report [format "Cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.1f%%, SLVT %d (%.1f%%)" \
    $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] $slvt [expr {100.0 * $slvt / $cells}]]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts $report [format "%-5s setup WNS %8.1f ps, TNS %10.1f ps, hold WNS %7.1f ps" $corner \
      [expr {1e12 * min(0, [sta::worst_slack_scene $scene max])}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * min(0, [sta::worst_slack_scene $scene min])}]]
  }
  close $report

  # Paths and skew at each corner
  set paths $::env(REPORTS_DIR)/${stage}_paths.txt
  set stream [open $paths w]
  close $stream
  foreach corner $::env(CORNERS) {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $paths
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 >> $paths
    report_clock_skew -scenes $corner -setup -digits 1 >> $file
  }
  report_wns -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -min -digits 1 >> $file
  report_clock_regions $::env(REPORTS_DIR)/${stage}_clock.txt
  exec cat $::env(REPORTS_DIR)/${stage}_clock.txt >> $file
  puts [exec cat $file]
}

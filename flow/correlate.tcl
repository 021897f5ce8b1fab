# Timing of a routed database as the flow's ECO sees it, for the correlation
# with sign-off (scripts/correlate.py): the flow's session with every corner
# loaded, the flow's constraints (scan enable free, so both modes' paths are
# timed) and one parasitics file read for each corner.
#
# Writes CORRELATE_OUT, a tab-separated file:
#   slack  CORNER  max|min  ENDPOINT  SLACK_NS   worst path to each endpoint
#   sink   CORNER  PIN  EARLY_NS  LATE_NS         rising clock arrival at each register
#   slew   CORNER  PIN  SLEW_NS  LIMIT_NS         the ten worst transitions
# (the flow's sessions report times in ps)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CORRELATE_ODB) 5_route.sdc
set_propagated_clock [all_clocks]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CORRELATE_SPEF)
}

# CORRELATE_SDC=1 reads the constraints again on the routed tree, as the ECO does
if {[info exists ::env(CORRELATE_SDC)] && $::env(CORRELATE_SDC)} {
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC_FILE)
}

source [file join [file dirname [info script]] clock_report.tcl]
set out [open $::env(CORRELATE_OUT) w]
puts $out "# Written by flow/correlate.tcl on $::env(CORRELATE_ODB) with $::env(CORRELATE_SPEF)"
set registers [all_registers -clock_pins]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set count 0
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
      puts $out [join [list slack $corner $side [get_full_name [$end pin]] [format %.6f [expr {1e9 * [$end slack]}]]] \t]
      incr count
    }
    if {$count == 0} {
      utl::error FLW 1070 "No $side paths at $corner."
    }
  }
  foreach pin $registers {
    set early [sink_latency $pin $corner min]
    set late [sink_latency $pin $corner max]
    if {$late ne ""} {
      puts $out [join [list sink $corner [get_full_name $pin] [format %.6f [expr {$early / 1000.0}]] \
        [format %.6f [expr {$late / 1000.0}]]] \t]
    }
  }
  set report $::env(CORRELATE_OUT).slew
  report_check_types -max_slew -scenes $scene -max_count 10 > $report
  set stream [open $report]
  set slews [read $stream]
  close $stream
  file delete $report
  set found 0
  foreach line [split $slews "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew slack]} {
      puts $out [join [list slew $corner $pin [expr {$slew / 1000.0}] [expr {$limit / 1000.0}]] \t]
      incr found
    }
  }
  if {$found == 0} {
    utl::error FLW 1071 "No transition lines read at $corner."
  }
}
close $out
utl::info FLW 1072 "Correlation data written to $::env(CORRELATE_OUT)."

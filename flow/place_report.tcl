# Placed design: size, flavors and slow-corner timing in functional mode

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

# Functional mode as sign-off times it, the test controls held low
set_case_analysis 0 [get_ports {scan_en test_mode}]

# 5% on-chip variation, 10% on the macros, whose Liberty has one view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro {fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}
estimate_parasitics -placement

# Area and flavors
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flavors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    dict incr flavors $flavor
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set report [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
puts $report [format "Die %.2f x %.2f um, core %.2f x %.2f um" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $report [format "Cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
dict for {flavor count} $flavors {
  puts $report [format "Flavor %s: %d cells (%.1f%%)" $flavor $count [expr {100.0 * $count / $cells}]]
}
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
puts $report [format "Worst setup slack %.1f ps (%s to %s), total negative slack %.1f ps" [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] [sta::total_negative_slack_cmd max]]
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_summary.txt]

report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/${stage}_paths.txt
report_checks -path_delay max -group_path_count 400 -format end > $::env(REPORTS_DIR)/${stage}_endpoints.txt

# Parasitics of a routed database, in a session of its own that writes no database.
# On this version extraction rewrites the wires of the loaded design, and a
# detailed route after it, in the same session or on a database written after
# it, breaks connections and stops with DRT-0206. The ECO stages therefore read
# the parasitics that this script writes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) 5_route.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(EXTRACT_SPEF)
}

# Port budgets from the routed tree, as timing_eco.tcl reads them
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)

foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  utl::info FLW 978 [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps." $::env(EXTRACT_ODB) $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
if {[info exists ::env(EXTRACT_CLOCK_REPORT)] && $::env(EXTRACT_CLOCK_REPORT) ne ""} {
  source [file join [file dirname [info script]] clock_report.tcl]
  report_clock_regions $::env(REPORTS_DIR)/$::env(EXTRACT_CLOCK_REPORT)
}

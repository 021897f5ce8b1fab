# Figures of the routed design, with the extracted parasitics read for each corner
source [file join [file dirname [info script]] stage_report.tcl]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage 6_final

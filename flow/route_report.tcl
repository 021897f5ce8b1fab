# Figures after global routing
source [file join [file dirname [info script]] stage_report.tcl]
report_stage 5_1_grt

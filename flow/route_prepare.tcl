source $::env(PROJECT_DIR)/flow/clock_report.tcl
source $::env(PROJECT_DIR)/flow/modes.tcl

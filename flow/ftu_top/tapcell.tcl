source $::env(PROJECT_DIR)/flow/taps.tcl
source $::env(PROJECT_DIR)/flow/ftu_top/crossing.tcl

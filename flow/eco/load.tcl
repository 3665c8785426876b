# a saved ECO stage with both corners' views and the functional constraints
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/eco/common.tcl
source $::env(PROJECT_DIR)/flow/clock_report.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$eco_input
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PROJECT_DIR)/flow/clock_report.tcl

# every scene of every mode takes the extracted parasitics, as sign-off does
read_spef -name final $::env(RESULTS_DIR)/6_final.spef
set ::mode_parasitics final
source $::env(PROJECT_DIR)/flow/modes.tcl
report_clock_tree final
report_modes final

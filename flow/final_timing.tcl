source $::env(PROJECT_DIR)/flow/clock_report.tcl

# The stock report extracts with the default context. The wires are
# extracted again as the repairs saw them, and the SPEF that flat timing
# reads is replaced.
set spef $::env(RESULTS_DIR)/6_final.spef
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACTION_ARGS)
write_spef $spef

# Every scene of every mode takes the new parasitics. A SPEF read under a
# name reaches only scenes made later, so the flow's own scenes kept the
# stock extraction.
set ::mode_wires [list read_spef $spef]
source $::env(PROJECT_DIR)/flow/modes.tcl
report_clock_tree final
report_modes final

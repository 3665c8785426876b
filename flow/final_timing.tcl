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

# Case analysis hides the slew on the nets of scan_en and test_mode from the
# timer, and sign-off limits it there too. The limits are checked again with
# both ports free in every mode, and a violation stops the flow.
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode [lindex $modes 0]
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -violators
}
set report [open $::env(REPORTS_DIR)/final_test_limits.rpt w]
puts $report $limits
close $report
if {[string match *VIOLATED* $limits]} {
  puts $limits
  error "slew or capacitance over its limit with scan_en and test_mode free"
}

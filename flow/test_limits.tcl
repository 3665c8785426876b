# Case analysis holds scan_en and test_mode in every mode, so the timer gives
# their buffer trees no slew and no repair mends them, while sign-off limits
# slew on these nets too. The repairs before routing size those buffers down
# as if they had slack to spare, at the top as far as HB1xp67 delay cells.
# With both ports free in the first mode, slew and capacitance are repaired
# once more on the routed layout, with 10% of each limit in hand for the new
# wires, and the nets that changed are routed again. This runs before the
# modes are read, which sets the case analysis again.
unset_case_analysis [get_ports {scan_en test_mode}]
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACTION_ARGS) -for_timing
report_check_types -max_slew -max_capacitance -violators

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt

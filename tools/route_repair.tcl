source $::env(PROJECT_DIR)/flow/clock_report.tcl
source $::env(PROJECT_DIR)/flow/modes.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Hold at the fast corner moves by up to 20 ps from the global routes to the
# extracted wires. Where a scene then fails, the routed layout is repaired
# once more in every mode, with the router and the extraction in the loop.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_modes route_before_repair
set failing 0
foreach scene [get_scenes] {
  if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
    set failing 1
  }
}
if {$failing} {
  repair_routed_timing -setup_margin 5 -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]
}
report_modes route

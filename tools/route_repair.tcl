source $::env(PROJECT_DIR)/flow/clock_report.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_DIR)/flow/test_limits.tcl

# Hold at the fast corner and setup at port paths move by up to 20 ps from
# the global routes to the extracted wires. Where a scene then falls short,
# the routed layout is repaired once more in every mode, with the router and
# the extraction in the loop, and the router's checker reports on it again.
# This runs in the session that places the fillers: in the detailed
# routing's own session the repair stops with an internal error at the top.
# The constraints are read on the extracted wires, so that the port budgets
# count from the same register as in the final report. Read on the bare
# routes, they took one 35 ps late at the top and the repair passed two
# pass-through outputs that the final report failed by 6.5 ps.
set rules [list -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACTION_ARGS)]
set ::mode_wires [list extract_parasitics {*}$rules -for_timing]
source $::env(PROJECT_DIR)/flow/modes.tcl
report_modes route_before_repair

# worst slack over every scene, in ps
proc worst_slack {side} {
  set worst 1e30
  foreach scene [get_scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene $scene $side] * 1e12)}]
  }
  return $worst
}

# The repair sizes cells all over the design, so where LIMIT_SLVT is set it
# runs without SLVT cells first and takes them only for setup that still
# fails.
set setup_margin $::env(ROUTE_SETUP_SLACK_MARGIN)
set hold_margin $::env(ROUTE_HOLD_SLACK_MARGIN)
if {[worst_slack max] < $setup_margin || [worst_slack min] < $hold_margin} {
  set margins [list -setup_margin $setup_margin -hold_margin $hold_margin -hold_args -hold_missed_only]
  if {$::env(LIMIT_SLVT)} {
    set_dont_use *_ASAP7_75t_SL
  }
  repair_routed_timing {*}$margins -extract_args $rules
  if {$::env(LIMIT_SLVT) && [worst_slack max] < $setup_margin} {
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use $::env(DONT_USE_CELLS)
    repair_routed_timing {*}$margins -extract_args $rules
  }
  detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt

  # the repair leaves its own working parasitics in the session
  extract_parasitics {*}$rules -for_timing
}
source $::env(PROJECT_DIR)/flow/route_check.tcl
extract_parasitics {*}$rules -for_timing
report_modes route

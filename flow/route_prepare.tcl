source $::env(PROJECT_DIR)/flow/clock_report.tcl

# The global routes come later in this step, so the port budgets are taken
# on the placed wires.
set ::mode_wires {estimate_parasitics -placement}
source $::env(PROJECT_DIR)/flow/modes.tcl

# Where LIMIT_SLVT is set, repair on the global routes takes no SLVT cells.
# What it leaves failing is repaired after detailed routing.
if {$::env(LIMIT_SLVT)} {
  set_dont_use *_ASAP7_75t_SL
}
source $::env(HOLD_REPAIR_TCL)

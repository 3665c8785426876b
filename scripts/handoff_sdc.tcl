foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# The constraints are read as sign-off reads them, on the routed layout with
# its tree built, so that every port budget names its reference register.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)

# The writer gives times and loads in the units of the first library read,
# which a reader with other libraries would take for its own, so the file
# states them.
set stream [open $::env(HANDOFF_OUT)]
set lines [split [read $stream] \n]
close $stream
set at [lsearch -regexp $lines {^current_design }]
if {$at < 0} {
  puts "ERROR handoff_sdc: no current_design line in $::env(HANDOFF_OUT)"
  exit 1
}
set units [format "set_units -time %s -capacitance %s" [sta::unit_scale_abbreviation time]s \
  [sta::unit_scale_abbreviation capacitance]F]
set stream [open $::env(HANDOFF_OUT) w]
puts -nonewline $stream [join [linsert $lines [expr {$at + 1}] $units] \n]
close $stream

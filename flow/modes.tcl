# Constraint files run at global level and share their variables, which one
# mode's file may use in another shape, so each file's own go after it.
proc read_mode_constraints {file} {
  set globals [info globals]
  read_sdc $file
  set_propagated_clock [all_clocks]
  foreach name [info globals] {
    if {$name ni $globals} {
      unset ::$name
    }
  }
}

# Every mode's constraints, each at the slow and fast corners. The first mode
# takes over the scenes that the flow made for its corners, and stays the mode
# of commands, so that the flow writes its constraints.
set modes $::env(TIMING_MODES)
set ::clock_tree_built 1

# scenes
foreach mode $modes {
  set_mode $mode
  if {$mode ne [lindex $modes 0]} {
    foreach corner $::env(CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
}

# Port budgets count from the register nearest the mean clock arrival, which
# is chosen once, when the constraints are read. The caller's wires
# (::mode_wires) are therefore estimated or extracted before that, and after
# every scene exists, since a scene made later gets none of them.
if {[info exists ::mode_wires]} {
  {*}$::mode_wires
}

# constraints
foreach mode $modes {
  set_mode $mode
  read_mode_constraints $::env(CONSTRAINTS_STEM)_$mode.sdc
}
set_mode [lindex $modes 0]

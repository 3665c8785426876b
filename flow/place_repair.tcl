# setup repair on the legal placement. The first pass may not use SLVT
# cells, the second may. The second pass resizes every cell at once and
# takes the slice to 30-38% SLVT, over the specification's 28%, so SLVT cells
# with 60 ps of slack, then those with 40 ps, go back to LVT afterwards. A
# round that leaves a path failing is taken back.
set_opt_config -area_per_power 3
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
estimate_parasitics -placement
repair_timing -setup -verbose

unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -verbose

# SLVT back to LVT
foreach margin {60 40} {
  set swapped {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"] {
    set slack 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$slack < $margin} continue
    set cell_type [get_property $cell ref_name]
    replace_cell $cell [regsub {_SL$} $cell_type _L]
    lappend swapped [list $cell $cell_type]
  }
  if {[sta::worst_slack_cmd max] < 0 && $swapped ne ""} {
    foreach pair $swapped {
      replace_cell {*}$pair
    }
  }
  puts "vt: [llength $swapped] SLVT cells with $margin ps of slack swapped for LVT"
}

# legalize again
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

source $::env(PROJECT_DIR)/flow/clock_report.tcl
source $::env(HOLD_REPAIR_TCL)

# whether a clock tree net, through buffers and inverters, comes from the root net
proc clock_source_is {net root} {
  while {$net ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 1
}

# driver instance of a net, or nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Each SRAM clock pin gets a buffer of its own beside it, fed from the net
# that feeds the nearest register leaf driver, or from SRAM_CLOCK_AHEAD tree
# levels above that net. The buffer is a SRAM_CLOCK_BUFFER, or without one a
# copy of that leaf driver. A level ahead clocks the SRAM about one tree
# buffer before the registers around it, which the slice's read paths need,
# because the derated clock-to-output at SS takes 334 ps of the period while
# the SRAM inputs have time to spare.
set block [ord::get_db_block]
set sram_buffer ""
if {$::env(SRAM_CLOCK_BUFFER) ne ""} {
  set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  if {$sram_buffer eq "NULL"} {
    error "cts: no master $::env(SRAM_CLOCK_BUFFER)"
  }
}
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}

set index 0
foreach entry $::detached_clock_pins {
  lassign $entry pin root
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set best ""
  set distance 1e30
  foreach driver [dict values $leaves] {
    set input [[$driver findITerm A] getNet]
    if {![clock_source_is $input $root]} continue
    lassign [$driver getLocation] driver_x driver_y
    set span [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$span < $distance} {
      set distance $span
      set best $driver
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of [$root getName] for [$sram getName]"
  }

  set source [[$best findITerm A] getNet]
  for {set level 0} {$level < $::env(SRAM_CLOCK_AHEAD)} {incr level} {
    set driver [net_driver $source]
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
      error "cts: the tree above [$best getName] has fewer than $::env(SRAM_CLOCK_AHEAD) levels"
    }
    set source [[$driver findITerm A] getNet]
  }

  set master [expr {$sram_buffer eq "" ? [$best getMaster] : $sram_buffer}]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # beside the pin, outside the keep-out of the SRAM
  set box [$sram getBBox]
  set gap [expr {round(2.0 * $dbu)}]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set x [expr {[$box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked from %s, %d levels above %s, %.1f um away" [$sram getName] [$source getName] \
    $::env(SRAM_CLOCK_AHEAD) [$best getName] [expr {double($distance) / $dbu}]]
  incr index
}
detailed_placement

# constraints of every mode, now with the tree's latency at the ports
set ::mode_wires {estimate_parasitics -placement}
source $::env(PROJECT_DIR)/flow/modes.tcl
report_clock_tree cts_before_repair

# Where LIMIT_SLVT is set, repair runs first without SLVT cells, and a
# second pass with them only where setup still fails outright. A pass with
# them resizes cells across the whole slice to win its margin, and took the
# slice's SLVT share from 14% to 32%, over the specification's 28%.
if {$::env(LIMIT_SLVT)} {
  set_dont_use *_ASAP7_75t_SL
}
repair_timing_helper
if {$::env(LIMIT_SLVT)} {
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $::env(DONT_USE_CELLS)
  set failing 0
  foreach scene [get_scenes] {
    if {[sta::worst_slack_scene $scene max] < 0} {
      set failing 1
    }
  }
  if {$failing} {
    repair_timing_helper
  }
}
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_tree cts
report_modes cts

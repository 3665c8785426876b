foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set level $::env(IR_LEVEL)
set workload $::env(IR_WORKLOAD)
set out $::env(IR_OUT)
set failures {}
set over_share {}

# wire and via resistance
# The platform's extraction values are per um of a minimum-width wire and per
# cut, in kohm. The solver wants ohms a square and a cut. Layers above the
# platform's table take the sheet resistance of the highest layer it gives.
set stream [open $::env(IR_RC)]
set rc_text [read $stream]
close $stream
set sheet_top 0.0
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "ROUTING"} {
    if {[regexp "set_layer_rc\\s+-layer\\s+$name\\s+-resistance\\s+(\\S+)" $rc_text -> kohm]} {
      set ohms [expr {$kohm * 1e3 * [$layer getWidth] / double($dbu)}]
      set sheet_top $ohms
    } else {
      set ohms $sheet_top
    }
  } elseif {[$layer getType] eq "CUT"} {
    if {![regexp "set_layer_rc\\s+-via\\s+$name\\s+-resistance\\s+(\\S+)" $rc_text -> kohm]} {
      continue
    }
    set ohms [expr {$kohm * 1e3}]
  } else {
    continue
  }
  $layer setResistance $ohms
  lappend resistance_table [format "%s %.3f" $name $ohms]
}
puts "ohms a square or a cut: [join $resistance_table {, }]"

# instance power
# Every instance draws the power given here and nothing else, since no cell
# library is read in this session.
set stream [open $::env(IR_POWER)]
set volts 0.0
set cell_watts {}
while {[gets $stream line] >= 0} {
  set fields [split $line]
  if {[lindex $fields 0] eq "volts"} {
    set volts [lindex $fields 1]
  } elseif {[lindex $fields 0] eq "activity"} {
    set activity_source [join [lrange $fields 1 end]]
  } elseif {[lindex $fields 0] eq "instance"} {
    dict set cell_watts [lindex $fields 1] [lindex $fields 3]
  }
}
close $stream
if {$volts <= 0.0} {
  puts "ERROR no supply voltage in $::env(IR_POWER)"
  exit 2
}
if {![info exists activity_source] || $activity_source eq ""} {
  puts "ERROR $::env(IR_POWER) does not say where its activity came from"
  exit 2
}

set scale $::env(IR_SCALE)
set macro_watts {}
set macro_part {}
foreach {master milliwatts} $::env(IR_SRAM_MW) {
  dict set macro_watts $master [expr {$milliwatts * 1e-3 * $scale}]
  dict set macro_part $master srams
}

# A hardened block loads the grid with its own level's power, from its report.
foreach {master report} $::env(IR_BLOCKS) {
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp -line {^total power\s+([0-9.eE+-]+) mW} $text -> milliwatts]} {
    puts "ERROR no total power in $report"
    exit 2
  }
  dict set macro_watts $master [expr {$milliwatts * 1e-3}]
  dict set macro_part $master blocks
  dict set block_reports $master $text
}

set block_instances {}
set parts {cells 0.0 srams 0.0 blocks 0.0}
set counts {cells 0 srams 0 blocks 0}
set unpowered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set watts [dict get $macro_watts $master]
    set part [dict get $macro_part $master]
    dict unset cell_watts $name
  } elseif {[dict exists $cell_watts $name]} {
    set watts [expr {[dict get $cell_watts $name] * $scale}]
    set part cells
    dict unset cell_watts $name
  } else {
    incr unpowered
    continue
  }
  if {$watts > 0.0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
  dict set parts $part [expr {[dict get $parts $part] + $watts}]
  dict incr counts $part
  if {$part eq "blocks"} {
    dict set block_instances $name 1
  }
}
set left [dict size $cell_watts]
if {$left > 0} {
  puts "ERROR $left instances with power are not in the layout, such as [lindex [dict keys $cell_watts] 0]"
  exit 2
}
set total_watts [expr {[dict get $parts cells] + [dict get $parts srams] + [dict get $parts blocks]}]
if {$total_watts <= 0.0} {
  puts "ERROR the total power is zero"
  exit 2
}
puts [format "power: %.2f mW over %d instances, %d without power (physical cells)" \
  [expr {$total_watts * 1e3}] [expr {[dict get $counts cells] + [dict get $counts srams] + [dict get $counts blocks]}] $unpowered]

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# feed points, one file for each rail
proc feed_points {net} {
  global block dbu volts out level workload
  set file $out/${level}_${workload}_$net.vsrc
  set stream [open $file w]
  set count 0
  set net_volts [expr {$net eq "VSS" ? 0.0 : $volts}]
  if {[info exists ::env(IR_POINTS)]} {
    set points [open [string map [list NET $net] $::env(IR_POINTS)]]
    while {[gets $points line] >= 0} {
      lassign $line x y size
      puts $stream "$x, $y, $size, $net_volts"
      incr count
    }
    close $points
    set words "$count vias that land the top's grid on the pins"
  } else {
    # The bumps' feed points are the power sources of the top's sign-off
    # configuration, read from the same file. Each feeds the top layer's
    # nodes within a small square around it.
    set file_name $::env(IR_BUMPS)
    if {[catch {open $file_name} points]} {
      puts "ERROR cannot read the bump sites: $points"
      exit 2
    }
    set inside 0
    while {[gets $points line] >= 0} {
      if {[regexp "^sources\\.$net = \\\[\\s*\$" $line]} {
        set inside 1
        continue
      }
      if {!$inside} {
        continue
      }
      if {[regexp {^\]\s*$} $line]} {
        set inside 0
        continue
      }
      if {![regexp {^\s*\["(\w+)", (-?[0-9.]+), (-?[0-9.]+)\],\s*$} $line -> layer x y]} {
        puts "ERROR unread line in $file_name: $line"
        exit 2
      }
      if {$layer ne "M9"} {
        puts "ERROR a feed point of $net in $file_name is on $layer, not on the grid's top layer M9"
        exit 2
      }
      puts $stream "$x, $y, $::env(IR_BUMP_SIZE), $net_volts"
      incr count
    }
    close $points
    set words "$count points on M9 under the bumps' pads ($file_name)"
  }
  close $stream
  if {$count == 0} {
    puts "ERROR no feed point for $net"
    exit 2
  }
  return [list $file $words]
}

# drop on each rail
set limit $::env(IR_LIMIT_PCT)
set unit_limit $::env(IR_UNIT_LIMIT_PCT)
if {![string is double -strict $limit] || ![string is double -strict $unit_limit]} {
  puts "ERROR the limits \"$limit\" and \"$unit_limit\" are not numbers"
  exit 2
}
foreach net {VDD VSS} {
  lassign [feed_points $net] vsrc words($net)
  set csv $out/${level}_${workload}_$net.csv
  tee -variable log -quiet [list analyze_power_grid -net $net -vsrc $vsrc -voltage_file $csv]
  puts $log
  if {![regexp {Total power\s*:\s*(\S+) W} $log -> solver_watts($net)]} {
    puts "ERROR the solver printed no total power for $net"
    exit 2
  }
  # The solver prints three digits, so a difference up to half of the last
  # one is rounding.
  if {abs($solver_watts($net) - $total_watts) > 0.005 * $total_watts} {
    lappend failures "the solver took [format %.2f [expr {$solver_watts($net) * 1e3}]] mW on $net"
  }

  # Worst instance, from the voltage of every cell's supply pin. The solver
  # draws a hardened block's current at the middle of each of its pin
  # straps, so the block's own figure is an upper bound, and the worst of the
  # other cells is given beside it.
  set stream [open $csv]
  gets $stream
  set worst -1.0
  set worst_own($net) -1.0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set node_volts [lindex $fields end]
    set drop [expr {$net eq "VSS" ? $node_volts : $volts - $node_volts}]
    set name [string map {\\ {}} [lindex $fields 0]]
    if {$drop > $worst} {
      set worst $drop
      set worst_at($net) [format "%s (%.1f, %.1f)" $name [lindex $fields 3] [lindex $fields 4]]
    }
    if {$drop > $worst_own($net) && ![dict exists $block_instances $name]} {
      set worst_own($net) $drop
    }
  }
  close $stream
  if {$worst < 0.0} {
    puts "ERROR $csv holds no instance"
    exit 2
  }
  set drop_mv($net) [expr {$worst * 1e3}]
  set drop_pct($net) [expr {100.0 * $worst / $volts}]
  # The specification's limit holds for both levels' drops together. Each
  # level's share is the sign-off limit at the workload, so it is reported
  # here but does not fail the case.
  if {$drop_pct($net) > $limit} {
    lappend over_share [format "%s drops %.3f%%, over the level's share of %.2f%%" $net $drop_pct($net) $limit]
  }

  # map of the drop at the cells' rails
  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop Layer $::env(IR_MAP_LAYER)
  gui::set_heatmap IRDrop GridX $::env(IR_MAP_GRID)
  gui::set_heatmap IRDrop GridY $::env(IR_MAP_GRID)
  gui::set_heatmap IRDrop ShowLegend 1
  save_image -resolution $::env(IR_MAP_RESOLUTION) \
    -display_option {{Heat Maps/IR Drop} true} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Clock} false} \
    -display_option {{Misc/Instances/Names} false} \
    -display_option {{Misc/Scale bar} true} \
    $out/${level}_${workload}_$net.png
}

# levels below, whose drop adds to this one's
foreach net {VDD VSS} {
  set unit_pct($net) $drop_pct($net)
}
if {[info exists block_reports]} {
  dict for {master text} $block_reports {
    foreach net {VDD VSS} {
      if {![regexp -line "^drop $net\\s+\\S+ mV\\s+(\\S+) %" $text -> below]} {
        puts "ERROR no $net drop in the report of $master"
        exit 2
      }
      set below_pct($net) $below
      set unit_pct($net) [expr {$unit_pct($net) + $below}]
      if {$unit_pct($net) > $unit_limit} {
        lappend failures [format "%s drops %.3f%% over both levels, over the specification's %.1f%%" $net $unit_pct($net) $unit_limit]
      }
    }
  }
}

# report
set stream [open $out/${level}_${workload}.rpt w]
puts $stream "level            $level"
puts $stream "workload         $workload ($::env(IR_WORKLOAD_TEXT))"
puts $stream "activity         $activity_source"
puts $stream [format "supply           %.3f V (%s)" $volts $::env(IR_CORNER_TEXT)]
puts $stream ""
puts $stream [format "cells            %9.3f mW  %6d instances, %s" [expr {[dict get $parts cells] * 1e3}] [dict get $counts cells] "scaled by $scale"]
puts $stream [format "SRAMs            %9.3f mW  %6d instances" [expr {[dict get $parts srams] * 1e3}] [dict get $counts srams]]
puts $stream [format "blocks           %9.3f mW  %6d instances" [expr {[dict get $parts blocks] * 1e3}] [dict get $counts blocks]]
puts $stream [format "total power      %9.3f mW" [expr {$total_watts * 1e3}]]
puts $stream [format "solver's power   %9.3f mW (VDD), %.3f mW (VSS)" [expr {$solver_watts(VDD) * 1e3}] [expr {$solver_watts(VSS) * 1e3}]]
puts $stream ""
foreach net {VDD VSS} {
  puts $stream "feed $net         $words($net)"
}
puts $stream ""
foreach net {VDD VSS} {
  puts $stream [format "drop %s %9.3f mV  %6.3f %%  share %.2f %%  at %s" $net $drop_mv($net) $drop_pct($net) $limit $worst_at($net)]
}
if {[dict size $block_instances] > 0} {
  foreach net {VDD VSS} {
    puts $stream [format "own %s %10.3f mV  %6.3f %%  worst of this level's own cells and SRAMs" $net \
      [expr {$worst_own($net) * 1e3}] [expr {100.0 * $worst_own($net) / $volts}]]
  }
}
if {[info exists below_pct]} {
  puts $stream ""
  foreach net {VDD VSS} {
    puts $stream [format "unit %s %9.3f %%  (this level %.3f %%, level below %.3f %%)  limit %.1f %%" \
      $net $unit_pct($net) $drop_pct($net) $below_pct($net) $unit_limit]
  }
}
puts $stream ""
foreach note $over_share {
  puts $stream "note             $note"
}
if {[llength $failures] == 0} {
  puts $stream "result           PASS"
} else {
  foreach failure $failures {
    puts $stream "miss             $failure"
  }
  puts $stream "result           FAIL"
}
close $stream

set stream [open $out/${level}_${workload}.rpt]
puts [read $stream]
close $stream
if {[llength $failures] > 0} {
  exit 1
}

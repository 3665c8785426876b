source $::env(PROJECT_DIR)/flow/eco/common.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Fillers come back after routing. Every edit below is inside one session
# of incremental global routing.
remove_fillers
set nets_before [net_snapshot]
set masters_before [master_snapshot]
global_route -start_incremental

# new cones, new registers and changed points
source $::env(PROJECT_DIR)/flow/eco/netlist.tcl
source $::env(PROJECT_DIR)/flow/eco/scan.tcl

# removed registers
foreach line [dict get $lines remove] {
  set chain [remove_register [lindex $line 0]]
  puts "eco: [lindex $line 0] removed from chain $chain"
}
set swept [sweep_dead_logic $sweep]
puts "eco: $swept cells that drove nothing removed"
foreach name $removed_outputs {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]]} {
    error "eco: the output $name of a removed register is still read"
  }
}

# First places. The cells of each new cone take the places of the old
# cone's cells that the sweep removed, both taken in order of their depth
# from the changed point, or else the place of the point. The others, new
# registers among them, move in rounds to the mean of the pins that they
# connect to.
set is_new {}
foreach inst $new_cells {
  dict set is_new $inst 1
}
set anchors {}
set index 0
foreach entry $points {
  lassign $entry pin place
  set freed [expr {[dict exists $swept_places $index] ? [lsort -integer -index 0 [dict get $swept_places $index]] : {}}]
  incr index
  if {[string match *dbITerm* $pin] && [dict exists $is_new [$pin getInst]]} continue

  # the point's new cone, breadth first from the point
  set cone {}
  set level [list [$pin getNet]]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      set driver [driver_of $net]
      if {$driver eq "" || ![dict exists $is_new $driver] || [is_flop $driver] ||
          [dict exists $anchors $driver] || [dict exists $cone $driver]} continue
      dict set cone $driver 1
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set level $next
  }
  set count [dict size $cone]
  set position 0
  foreach inst [dict keys $cone] {
    if {[llength $freed]} {
      set place [lrange [lindex $freed [expr {$position * [llength $freed] / $count}]] 1 2]
    }
    dict set anchors $inst $place
    incr position
  }
}

set graph {}
set places {}
foreach inst $new_cells {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set others [$net getITerms]
    foreach other $others {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $is_new $neighbour]} {
        lappend neighbours $neighbour
      } elseif {[llength $others] <= 12 || [$other isOutputSignal]} {
        dict set places $neighbour [center $neighbour]
        lappend neighbours $neighbour
      }
    }
    foreach bterm [$net getBTerms] {
      dict set places $bterm [center $bterm]
      lappend neighbours $bterm
    }
  }
  dict set graph $inst $neighbours
}
set fixed_places [dict values $places]
if {[llength $new_cells] && ![llength $fixed_places]} {
  error "eco: the new cells connect to nothing that is placed"
}
foreach inst $new_cells {
  if {[dict exists $anchors $inst]} {
    dict set places $inst [dict get $anchors $inst]
  } else {
    dict set places $inst [mean $fixed_places]
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set neighbours [dict get $graph $inst]
    if {[dict exists $anchors $inst] || ![llength $neighbours]} continue
    dict set places $inst [mean [lmap neighbour $neighbours { dict get $places $neighbour }]]
  }
}
foreach inst $new_cells {
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
place_cells [changed_cells $masters_before] [list -density $::env(PLACE_DENSITY)]

# A new cell that reads a leaf net takes the copy of the signal nearest to
# it, from the buffers that repair put on that net, so that it loads
# neither the long wire from a far driver nor the critical branch of a port.
# The net of an input port itself is never taken where a buffer copies it,
# because every port that switches must meet a buffer before any logic.
proc buffer_copies {net} {
  set copies [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend copies {*}[buffer_copies $output]
      }
    }
  }
  return $copies
}

set retapped 0
set copies {}
foreach inst $new_cells {
  set place [center $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match eco_* [$net getName]]} continue
    if {![dict exists $copies $net]} {
      dict set copies $net [buffer_copies $net]
    }
    set best $net
    set distance [distance $place [driver_place $net]]
    if {[llength [$net getBTerms]] && [llength [dict get $copies $net]] > 1} {
      set distance 1e30
    }
    foreach copy [lrange [dict get $copies $net] 1 end] {
      set span [distance $place [driver_place $copy]]
      if {$span < $distance} {
        set best $copy
        set distance $span
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}
puts "eco: $retapped inputs of new cells moved to nearer buffered copies of their nets"

# clocks, scan enables and chains of the new registers, by their places
insert_registers $new_registers
write_chains $::env(ECO_CHAINS_OUT)

set changed_nets [destroy_changed_wires $nets_before]
global_route -end_incremental
puts "eco: [llength $changed_nets] nets to route again"

# the nets and cells that the repair may change
set handle [open $::env(RESULTS_DIR)/eco_1_edit.nets w]
puts $handle [join $changed_nets \n]
close $handle
set handle [open $::env(RESULTS_DIR)/eco_1_edit.cells w]
puts $handle [join [lmap inst $new_cells { $inst getName }] \n]
close $handle

write_db $::env(RESULTS_DIR)/eco_1_edit.odb

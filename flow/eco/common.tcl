# pins, cells and places on every signal net, to find the nets that an edit changed
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  lsort $pins
}

proc net_snapshot {} {
  set snapshot {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set snapshot [$net getName] [net_pins $net]
    }
  }
  return $snapshot
}

# The wires of nets whose pins changed, moved or are new are taken out, so
# that the incremental global route and the router lay them again.
proc destroy_changed_wires {snapshot} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
  return $changed
}

proc master_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [[$inst getMaster] getName]
  }
  return $snapshot
}

proc changed_cells {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# The given cells are placed while every other cell is held, spread first
# by global placement with the given options if there are any
proc place_cells {movable {spread {}}} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $movable [$inst getName]]} continue
    dict set held $inst [list [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
  puts "eco: [dict size $movable] new or resized cells placed, [dict size $held] held"
  if {[llength $spread]} {
    global_placement -incremental -skip_io {*}$spread
  }
  detailed_placement
  set moved 0
  dict for {inst state} $held {
    lassign $state status location
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  if {$moved} {
    error "eco: $moved held cells moved"
  }
  check_placement
}

# Movable cells on paths that miss setup move to the middle of their
# neighbours on the path, which undoes the detours that placement by wire
# length alone leaves on the new cones. A register in endpoints that ends
# such a path, and whose output paths have more than 50 ps of setup slack,
# moves halfway toward the late signal's source, since its new cone can lie
# far from where the release placed it: toward the input port that starts
# the path, or toward the cell that drives its input where the path starts
# at a register or the register takes the port's signal through a Shannon
# expansion (::shannon_registers), which leaves the port one gate before it.
# Registers moved are named in ::moved_registers. Returns the number of
# cells moved.
proc straighten_late_paths {movable {endpoints {}}} {
  set block [ord::get_db_block]
  set targets {}
  foreach end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    set cells {}
    set end_pin ""
    foreach point [get_property $end points] {
      set end_pin [get_property $point pin]
      set name [get_full_name [get_property $point pin]]
      set slash [string last / $name]
      set object [expr {$slash < 0 ? [$block findBTerm $name] : [$block findInst [string range $name 0 $slash-1]]}]
      if {$object ne "NULL" && $object ne [lindex $cells end]} {
        lappend cells $object
      }
    }
    for {set index 1} {$index < [llength $cells] - 1} {incr index} {
      set inst [lindex $cells $index]
      if {[dict exists $movable [$inst getName]]} {
        dict lappend targets $inst [mean [list [center [lindex $cells $index-1]] [center [lindex $cells $index+1]]]]
      }
    }
    set last [lindex $cells end]
    if {[llength $cells] > 1 && [$last getTypeName] eq "dbInst" && [dict exists $endpoints [$last getName]]} {
      set output_slack 1e30
      foreach pin [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "direction == output"] {
        set output_slack [expr {min($output_slack, [get_property $pin slack_max])}]
      }
      if {$output_slack > 50.0} {
        # toward the port that starts the path, unless the register takes
        # that port through a Shannon expansion; toward the cell that drives
        # its input otherwise
        set toward [lindex $cells end-1]
        if {[[lindex $cells 0] getTypeName] eq "dbBTerm" && ![dict exists $::shannon_registers [$last getName]]} {
          set toward [lindex $cells 0]
        }
        dict lappend targets $last [mean [list [center $toward] [center $last]]]
        dict set ::moved_registers [$last getName] 1
      }
    }
  }
  dict for {inst places} $targets {
    if {[dict exists $endpoints [$inst getName]]} {
      puts "eco: register [$inst getName] moves toward the start of its late path"
    }
    lassign [mean $places] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  }
  dict size $targets
}

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean {places} {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
}

proc violation_count {report} {
  set count 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

proc read_names {file} {
  set names {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    dict set names $line 1
  }
  close $handle
  return $names
}

# dont_touch on every cell and signal net but the given ones, and off again
proc hold_all_but {cells nets} {
  set ::held_objects {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      lappend ::held_objects [$inst getName]
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $nets [$net getName]]} {
      lappend ::held_objects [$net getName]
    }
  }
  set_dont_touch $::held_objects
  llength $::held_objects
}

proc release_all {} {
  unset_dont_touch $::held_objects
}

# The instance that drives a net, or NULL.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The clock net above a chain of buffers: the root of a leaf's tree.
proc clock_root {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# A register that a repair moved hangs on the nearest leaf buffer of its own
# tree (the same net above the buffers, so the same group clock), so that its
# clock wire stays as short as the tree builder's. A leaf here is a buffer
# that clocks four registers or more.
proc rehang_clocks {names} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers >= 4} {
      dict lappend leaves [clock_root $net] [list $net [center $driver]]
    }
  }
  set rehung 0
  foreach name $names {
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set root [clock_root $net]
    if {![dict exists $leaves $root]} continue
    lassign [center $inst] x y
    set best $net
    set best_distance 1e30
    foreach leaf [dict get $leaves $root] {
      lassign $leaf leaf_net place
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      # the repair holds the clock nets; both are freed for the move
      set held {}
      foreach object [list $net $best $inst] {
        if {[$object isDoNotTouch]} {
          lappend held $object
          $object setDoNotTouch 0
        }
      }
      $iterm disconnect
      $iterm connect $best
      foreach object $held {
        $object setDoNotTouch 1
      }
      puts [format "eco: register %s moves its clock from %s to %s, %.1f um from its buffer" \
        $name [$net getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
      incr rehung
    }
  }
  return $rehung
}

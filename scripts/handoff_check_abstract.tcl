set level $::env(CHECK_LEVEL)

proc give_up {message} {
  puts "ERROR handoff-check-abstract: $message"
  exit 2
}

set failures 0
proc fail {message} {
  global failures
  if {[incr failures] <= 20} {
    puts "FAIL $message"
  }
}

foreach file [concat $::env(CHECK_TECH_LEF) $::env(CHECK_LEF) $::env(CHECK_VIEWS)] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)

# outline
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  give_up "$::env(CHECK_LEF) has no macro $level"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
lassign $::env(CHECK_DIE) die_width die_height
if {[$master getType] ne "BLOCK"} {
  fail "$level is of class [$master getType], not BLOCK"
}
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  fail "$level is $width x $height um, the layout's die $die_width x $die_height um"
}

# Pin rules: each signal pin must match one rule, and every shape of it must
# touch the rule's edge on one of its layers. A band limits the pins of an
# east or west edge to the top that many um of the edge.
proc touches {edge box} {
  global dbu width height
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  switch $edge {
    north { expr {abs($y2 - $height) < 0.001} }
    south { expr {abs($y1) < 0.001} }
    west { expr {abs($x1) < 0.001} }
    east { expr {abs($x2 - $width) < 0.001} }
    default { give_up "unknown edge $edge" }
  }
}

set rules $::env(CHECK_PIN_RULES)
set signal_pins {}
set matched {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set kind [$mterm getSigType]
  if {$kind in {POWER GROUND}} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    if {$::env(CHECK_SUPPLY_LAYER) ni [dict keys $layers]} {
      fail "supply pin $name has no shape on $::env(CHECK_SUPPLY_LAYER), only on [dict keys $layers]"
    }
    dict set matched $kind 1
    continue
  }
  dict set signal_pins $name [string tolower [$mterm getIoType]]
  set rule ""
  foreach {pattern edge layers band} $rules {
    if {[string match $pattern $name]} {
      set rule [list $edge $layers $band]
      break
    }
  }
  if {$rule eq ""} {
    fail "pin $name matches no pin rule"
    continue
  }
  lassign $rule edge layers band
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        fail "pin $name is on $layer, not on [join $layers { or }]"
      }
      if {![touches $edge $box]} {
        fail "pin $name does not reach the $edge edge"
      }
      if {$band ne "-" && [$box yMin] / double($dbu) < $height - $band} {
        fail "pin $name lies [format %.3f [expr {$height - [$box yMin] / double($dbu)}]] um below the north edge, outside the $band um band"
      }
    }
  }
  if {!$shapes} {
    fail "pin $name has no shape"
  }
}
foreach kind {POWER GROUND} {
  if {![dict exists $matched $kind]} {
    fail "$level has no $kind pin"
  }
}

# Each corner's Liberty view must hold the LEF's signal pins, with the
# same directions, and no others.
foreach view $::env(CHECK_VIEWS) {
  read_liberty $view
}
foreach view $::env(CHECK_VIEWS) {
  set name [file rootname [file tail $view]]
  set cell [get_lib_cells -quiet $name/$level]
  if {$cell eq ""} {
    fail "$view has no cell $level"
    continue
  }
  set bits {}
  foreach port [get_lib_pins -of_objects $cell] {
    set direction [get_property $port direction]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        dict set bits [get_name [$members next]] $direction
      }
      $members finish
    } elseif {![$port is_bus_bit]} {
      dict set bits [get_name $port] $direction
    }
  }
  set missing 0
  dict for {pin direction} $signal_pins {
    if {![dict exists $bits $pin]} {
      incr missing
      if {$missing <= 5} {
        fail "$name has no pin $pin"
      }
    } elseif {[dict get $bits $pin] ne $direction} {
      fail "$name gives $pin as [dict get $bits $pin], the LEF as $direction"
    }
  }
  dict for {pin direction} $bits {
    if {![dict exists $signal_pins $pin]} {
      fail "$name has a pin $pin that the LEF lacks"
    }
  }
  if {$missing > 5} {
    fail "$name lacks [expr {$missing - 5}] more of the LEF's pins"
  }

  # the view's corner, by the supply of the cell library of that corner
  set stream [open $view]
  set head [read $stream 4000]
  close $stream
  set expected [dict get $::env(CHECK_VOLTAGES) $name]
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> volts] || abs($volts - $expected) > 1e-6} {
    fail "$name is not at the ${expected} V of its corner"
  }
  puts [format "%s: %d pins, %.2f V" $name [dict size $bits] $volts]
}

puts [format "%s: %.3f x %.3f um, %d signal pins" $level $width $height [dict size $signal_pins]]
if {$failures} {
  puts "handoff-check-abstract $level: $failures failures"
  exit 1
}
puts "handoff-check-abstract $level: passed"

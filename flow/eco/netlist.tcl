set block [ord::get_db_block]
set db [ord::get_db]

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the layout"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Every pin that an edit leaves goes on the list of nets to sweep, with the
# changed point that it belongs to, if any
set sweep {}
set sweep_point ""
proc detach {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend ::sweep [list [$net getName] $::sweep_point 0]
    $iterm disconnect
  }
}

proc attach {iterm net} {
  detach $iterm
  $iterm connect $net
}

proc new_net {} {
  odb::dbNet_create [ord::get_db_block] "eco_net_[incr ::net_index]"
}
set net_index 0

# the net behind an input port, past the buffer that port buffering put on it
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    return [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

# A constant gets a tie cell of its own beside each pin that reads it
set tie_index 0
proc tie {iterm value} {
  set cell [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  set inst [odb::dbInst_create [ord::get_db_block] [master $cell] "eco_tie_[incr ::tie_index]"]
  set net [new_net]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  attach $iterm $net
  lappend ::new_cells $inst
  lappend ::tie_loads $inst $iterm
}

proc drive {iterm net} {
  global constants
  if {[dict exists $constants $net]} {
    tie $iterm [dict get $constants $net]
  } elseif {[dict exists $::nets $net]} {
    attach $iterm [dict get $::nets $net]
  } else {
    error "eco: net $net of the new netlist has no driver in the patch"
  }
}

# patch
set patch [open $::env(ECO_PATCH)]
set lines {}
while {[gets $patch line] >= 0} {
  dict lappend lines [lindex $line 0] [lrange $line 1 end]
}
close $patch
foreach kind {leaf cell add remove point} {
  if {![dict exists $lines $kind]} {
    dict set lines $kind {}
  }
}

# New registers become the scan flops that scan_swap.tcl makes, SE on the
# scan-enable tree and SI and the clock once they are placed.
set nets {}
set constants {}
set new_cells {}
set new_registers {}
set tie_loads {}
foreach line [dict get $lines add] {
  lassign $line name cell output clock_root
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> size vt] || $output ne "QN"} {
    error "eco: new register $name is a $cell driving $output, which has no scan flop"
  }
  set inst [odb::dbInst_create $block [master SDFHx${size}_ASAP7_75t_$vt] $name]
  set net [new_net]
  [$inst findITerm QN] connect $net
  lappend new_cells $inst
  lappend new_registers [list $inst [find_inst $clock_root]]
}

# leaves of the new cones, on the nets that the layout has
foreach line [dict get $lines leaf] {
  lassign $line net kind name pin polarity
  switch $kind {
    register {
      # SDFH has only QN, inverted as DFFHQN's is
      set inst [find_inst $name]
      if {![string match SDFH* [[$inst getMaster] getName]] || $pin ne "QN" || $polarity ne "inverted"} {
        error "eco: register $name is read from $pin ($polarity), the layout has [[$inst getMaster] getName]"
      }
      dict set nets $net [[find_iterm $inst QN] getNet]
    }
    port {
      dict set nets $net [port_net $name]
    }
    macro {
      set leaf [[find_iterm [find_inst $name] $pin] getNet]
      if {$leaf eq "NULL"} {
        set leaf [new_net]
        [find_iterm [find_inst $name] $pin] connect $leaf
      }
      dict set nets $net $leaf
    }
    constant {
      dict set constants $net $name
    }
    net {
      set existing [$block findNet $name]
      if {$existing eq "NULL"} {
        error "eco: no net $name in the layout"
      }
      dict set nets $net $existing
    }
    default {
      error "eco: leaf $net is of an unknown kind $kind"
    }
  }
}

# cells of the new cones, each output on a net of its own
set cell_index 0
set cell_pins {}
foreach line [dict get $lines cell] {
  lassign $line name cell pins
  set inst [odb::dbInst_create $block [master $cell] "eco_cell_[incr cell_index]"]
  lappend new_cells $inst
  foreach {pin net} $pins {
    set iterm [find_iterm $inst $pin]
    if {[$iterm isOutputSignal]} {
      set driven [new_net]
      $iterm connect $driven
      dict set nets $net $driven
    }
  }
  dict set cell_pins $inst $pins
}
dict for {inst pins} $cell_pins {
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isInputSignal]} {
      drive $iterm $net
    }
  }
}

# changed points take the new cones
set changed 0
set points {}
foreach line [dict get $lines point] {
  lassign $line kind name pin net
  set sweep_point $changed
  switch $kind {
    register -
    macro {
      set iterm [find_iterm [find_inst $name] $pin]
      drive $iterm $net
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm [list $x $y]]
    }
    port {
      # an output buffer at the port stays, and its input takes the cone
      set bterm [$block findBTerm $name]
      set port_net [$bterm getNet]
      set driver ""
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [llength [$port_net getITerms]] == 1} {
        drive [$driver findITerm A] $net
      } elseif {[dict exists $constants $net]} {
        error "eco: port $name becomes a constant, which needs a buffer of its own"
      } else {
        lappend sweep [list [$port_net getName] $changed 0]
        $bterm disconnect
        $bterm connect [dict get $nets $net]
      }
      set box [$bterm getBBox]
      lappend points [list $bterm [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  incr changed
}
set sweep_point ""
puts "eco: [llength $new_cells] new cells, [llength $new_registers] new registers, $changed changed points"

# Logic that drives nothing any more goes, back to the registers, ports and
# blocks, with the repair buffers and ties of the old cones. Clock nets stay.
# The places of the cells that go are kept by the changed point that freed
# them.
set swept_places {}
proc sweep_dead_logic {items} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $items]} {
    lassign [lindex $items 0] name point depth
    set net [$block findNet $name]
    set items [lrange $items 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set loaded 1 }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loaded} continue
    if {$driver eq ""} {
      if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
      continue
    }
    if {[is_flop $driver] || ![string match CORE* [[$driver getMaster] getType]]} continue
    set outputs {}
    set live 0
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || ![$iterm isOutputSignal]} continue
      foreach load [$other getITerms] {
        if {[$load isInputSignal]} { set live 1 }
      }
      if {[llength [$other getBTerms]]} { set live 1 }
      lappend outputs $other
    }
    if {$live} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend items [list [[$iterm getNet] getName] $point [expr {$depth + 1}]]
      }
    }
    if {$point ne ""} {
      set box [$driver getBBox]
      dict lappend ::swept_places $point [list $depth [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    odb::dbInst_destroy $driver
    foreach other $outputs {
      odb::dbNet_destroy $other
    }
    incr removed
  }
  return $removed
}

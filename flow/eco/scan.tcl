# chains of the release, with the phase that stitching gave each
set chains {}
set phases {}
set file [open $::env(ECO_CHAINS_IN)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain phase position name
  dict lappend chains $chain $name
  dict set phases $chain $phase
}
close $file
set removed_outputs {}

# The unit's chains may differ by 5% of the shortest, the hardened blocks'
# own chains included, so a chain takes new flops up to that length.
proc chain_lengths {file} {
  set lengths {}
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    dict incr lengths [lindex [split $line \t] 0]
  }
  close $handle
  dict values $lengths
}
set block_shortest [tcl::mathfunc::min {*}[chain_lengths $::env(ECO_BLOCK_CHAINS)]]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "eco: [$inst getName] drives nothing"
}

# The pin on the scan path that hangs on the source net, found by walking
# back from a scan input through the buffers and inverters that repair put
# on the path. The walk stops early at a net that also feeds other logic, so
# that only the scan path moves.
proc scan_pin {sink source} {
  set pin $sink
  set net [$sink getNet]
  while {$net ne $source} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads + [llength [$net getBTerms]] > 1} {
      return $pin
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      error "eco: the scan path at [$net getName] does not come from [$source getName]"
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
  return $pin
}

proc reconnect {pin net} {
  if {[string match *dbBTerm* $pin]} {
    lappend ::sweep [list [[$pin getNet] getName] "" 0]
    $pin disconnect
    $pin connect $net
  } else {
    attach $pin $net
  }
}

# what follows a chain member: the next flop's SI or the scan_out port
proc scan_sink {chain position} {
  set members [dict get $::chains $chain]
  if {$position < [llength $members]} {
    return [find_iterm [find_inst [lindex $members $position]] SI]
  }
  return [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
}

proc scan_source {chain position} {
  if {$position == 0} {
    return [port_net "scan_in\[$chain\]"]
  }
  [find_iterm [find_inst [lindex [dict get $::chains $chain] [expr {$position - 1}]]] QN] getNet
}

# removed registers leave their chains, which close over the gap
proc remove_register {name} {
  dict for {chain members} $::chains {
    set position [lsearch -exact $members $name]
    if {$position < 0} continue
    set inst [find_inst $name]
    lappend ::removed_outputs [[[$inst findITerm QN] getNet] getName]
    set pin [scan_pin [scan_sink $chain [expr {$position + 1}]] [[$inst findITerm QN] getNet]]
    reconnect $pin [[$inst findITerm SI] getNet]
    dict set ::chains $chain [lreplace $members $position $position]
    foreach iterm [$inst getITerms] {
      detach $iterm
    }
    odb::dbInst_destroy $inst
    return $chain
  }
  error "eco: removed register $name is on no chain"
}

# The shift phase of a clock root is the index of its group clock mux,
# through any clock gate.
proc phase_of {root} {
  while {![regexp {g_clock\\?\[(\d+)\\?\]} [$root getName] -> phase]} {
    set input [$root findITerm CLK]
    if {$input eq "NULL"} { set input [$root findITerm A] }
    if {$input eq "NULL" || [set root [driver_of [$input getNet]]] eq ""} {
      error "eco: no group clock behind [$root getName]"
    }
  }
  return $phase
}

# where a net's signal starts: its driver or its input port
proc driver_place {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [center $driver]
  }
  center [lindex [$net getBTerms] 0]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the clock source of a leaf net, past the tree's buffers
proc clock_root {net} {
  while {[set driver [driver_of $net]] ne "" && [regexp {^(BUF|CKINV|INV|HB)} [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# every scan flop with its clock leaf net, scan enable net and place
proc flop_table {} {
  set table {}
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    if {![dict exists $roots $clock]} {
      dict set roots $clock [clock_root $clock]
    }
    lappend table [list $inst [center $inst] $clock [dict get $roots $clock] [[$inst findITerm SE] getNet]]
  }
  return $table
}

# New registers take the clock leaf of the nearest flop on the same clock
# root and the scan enable of the nearest flop, and join the chain of their
# phase between two flops where the path grows least. The links from scan_in
# and to scan_out stay, since a new flop that drove one would time it at the
# functional clock.
proc insert_registers {registers} {
  set table [flop_table]
  foreach entry $registers {
    lassign $entry inst root
    set root_net [output_net $root]
    set place [center $inst]
    set clock ""
    set enable ""
    set clock_distance 1e30
    set enable_distance 1e30
    foreach row $table {
      lassign $row flop location leaf leaf_root scan_enable
      if {$flop eq $inst} continue
      set span [distance $place $location]
      if {$leaf_root eq $root_net && $span < $clock_distance} {
        set clock $leaf
        set clock_distance $span
      }
      if {$span < $enable_distance} {
        set enable $scan_enable
        set enable_distance $span
      }
    }
    if {$clock eq ""} {
      error "eco: no clock leaf of [$root getName] for [$inst getName]"
    }
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect $enable

    set phase [phase_of $root]
    set shortest [tcl::mathfunc::min $::block_shortest {*}[lmap {chain members} $::chains { llength $members }]]
    set best ""
    set cost 1e30
    foreach limit [list [expr {min(400, int(1.05 * $shortest))}] 400] {
      dict for {chain members} $::chains {
        if {[dict get $::phases $chain] != $phase || [llength $members] >= $limit} continue
        for {set position 1} {$position < [llength $members]} {incr position} {
          set before [center [find_inst [lindex $members $position-1]]]
          set after [center [find_inst [lindex $members $position]]]
          set growth [expr {[distance $before $place] + [distance $place $after] - [distance $before $after]}]
          if {$growth < $cost} {
            set cost $growth
            set best [list $chain $position]
          }
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      error "eco: no chain of phase $phase for [$inst getName]"
    }
    lassign $best chain position
    set source [scan_source $chain $position]
    set pin [scan_pin [scan_sink $chain $position] $source]
    reconnect $pin [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $source
    dict set ::chains $chain [linsert [dict get $::chains $chain] $position [$inst getName]]
    puts [format "eco: %s on chain %d at %d of phase %d, %.1f um more scan wire, clock %.1f um from a flop of its leaf" \
      [$inst getName] $chain $position $phase [expr {$cost / 1000.0}] [expr {$clock_distance / 1000.0}]]
  }
}

proc write_chains {file} {
  set handle [open $file w]
  puts $handle "chain\tphase\tposition\tinstance"
  dict for {chain members} $::chains {
    set position 0
    foreach name $members {
      puts $handle "$chain\t[dict get $::phases $chain]\t$position\t$name"
      incr position
    }
  }
  close $handle
}

# Shannon expansion of late input ports. The release places the queues that
# the dma_len stream feeds in the centre channel and the south band, and the
# stream's ports enter at the north edge, so a port's signal reaches the
# patch's new logic there late, and then still passes all of it before the
# register. For a register that misses setup on a path from an input port,
# the logic between the port's signal and the register's input (its cone) is
# copied twice, once with that signal held at 0 and once at 1, and the
# register takes the copy that the signal selects, through an AO22 beside
# it. The signal then passes one gate; the copies' other inputs, which come
# from registers with slack to spare, pass one gate more. Logic that no
# longer drives anything is removed.
#
# The signal is the first net on the failing path, after the port's own
# buffers, through which every path from any bit of the port's bus to the
# register passes, so that a bus (dma_len_length) is cut once at the net
# that combines its bits, not bit by bit.

set shannon_ties {0 {TIELOx1_ASAP7_75t_R L} 1 {TIEHIx1_ASAP7_75t_R H}}
set shannon_mux AO22x2_ASAP7_75t_SL
set shannon_inverter INVx2_ASAP7_75t_SL
# cones larger than this are left to the repair
set shannon_largest_cone 40

proc shannon_is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isSequential] && ![$master isBlock] && [$master getType] eq "CORE"}
}

proc shannon_output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Logic cells that the net reaches forward, as a dict of names.
proc shannon_fanout_cone {net} {
  set cone {}
  set work [list $net]
  while {[llength $work]} {
    set work [lassign $work current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $cone [$inst getName]] || ![shannon_is_logic $inst]} continue
      dict set cone [$inst getName] $inst
      lappend work {*}[shannon_output_nets $inst]
    }
  }
  return $cone
}

# Logic cells that reach the net backward, not through the barrier net, and
# whether any of the given ports was reached.
proc shannon_fanin_cone {net {barrier ""} {ports {}}} {
  set cone {}
  set seen {}
  set reached 0
  set work [list $net]
  while {[llength $work]} {
    set work [lassign $work current]
    if {[dict exists $seen [$current getName]] || [$current getName] eq $barrier} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[dict exists $ports [$bterm getName]]} {
        set reached 1
      }
    }
    set driver [driver_of $current]
    if {$driver eq "NULL" || ![shannon_is_logic $driver]} continue
    dict set cone [$driver getName] $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [$iterm getNet]
      }
    }
  }
  list $cone $reached
}

# The net to cut for a path from an input port to the register's pin, or "".
proc shannon_cut_net {path_end end_net} {
  set block [ord::get_db_block]
  set start [get_full_name [get_property $path_end startpoint]]
  regsub {\[[0-9]+\]$} $start {} bus
  set ports {}
  foreach bterm [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$bterm getName] {} name
    if {$name eq $bus} {
      dict set ports [$bterm getName] 1
    }
  }
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![shannon_is_logic $inst] || [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    lassign [shannon_fanin_cone $end_net [$net getName] $ports] cone reached
    if {!$reached} {
      return $net
    }
  }
  return ""
}

# Copies the cone between cut and the register's pin, and selects the copy.
# Returns the names of the new cells, or an empty list.
proc shannon_expand {iterm cut tag} {
  global shannon_ties shannon_mux shannon_inverter shannon_largest_cone
  set block [ord::get_db_block]
  set end_net [$iterm getNet]
  set forward [shannon_fanout_cone $cut]
  lassign [shannon_fanin_cone $end_net] backward
  set cone {}
  dict for {name inst} $backward {
    if {[dict exists $forward $name]} {
      dict set cone $name $inst
    }
  }
  if {![dict size $cone] || [dict size $cone] > $shannon_largest_cone} {
    puts "eco: [[$iterm getInst] getName] keeps its cone of [dict size $cone] cells after [$cut getName]"
    return {}
  }
  # The repair holds the nets and cells that the edit left alone; those
  # that this expansion changes are freed for it and held again after.
  set held_nets {}
  set held_cells {}
  set nets [list $cut $end_net]
  foreach inst [dict values $cone] {
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL"} {
        lappend nets [$pin getNet]
      }
    }
  }
  foreach net $nets {
    if {[$net isDoNotTouch]} {
      dict set held_nets [$net getName] 1
      $net setDoNotTouch 0
    }
  }
  foreach inst [list [$iterm getInst] {*}[dict values $cone]] {
    if {[$inst isDoNotTouch]} {
      dict set held_cells [$inst getName] 1
      $inst setDoNotTouch 0
    }
  }

  lassign [center [$iterm getInst]] x y
  set new {}
  set copies {}
  dict for {value tie} $shannon_ties {
    lassign $tie tie_master tie_pin
    set tie_inst [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] $tie_master] shannon_${tag}_tie$value]
    $tie_inst setLocation $x $y
    $tie_inst setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block shannon_${tag}_tie${value}_net]
    [$tie_inst findITerm $tie_pin] connect $tie_net
    lappend new [$tie_inst getName]
    set copy {}
    set index 0
    dict for {name inst} $cone {
      set clone [odb::dbInst_create $block [$inst getMaster] shannon_${tag}_${value}_$index]
      lassign [$inst getLocation] cx cy
      $clone setLocation $cx $cy
      $clone setPlacementStatus PLACED
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set net [odb::dbNet_create $block shannon_${tag}_${value}_${index}_[[$out getMTerm] getName]]
          [$clone findITerm [[$out getMTerm] getName]] connect $net
          dict set copy [[$out getNet] getName] $net
        }
      }
      lappend new [$clone getName]
      incr index
    }
    set index 0
    dict for {name inst} $cone {
      set clone [$block findInst shannon_${tag}_${value}_$index]
      foreach in [$inst getITerms] {
        if {![$in isInputSignal] || [$in getNet] eq "NULL"} continue
        set net [$in getNet]
        if {$net eq $cut} {
          set net $tie_net
        } elseif {[dict exists $copy [$net getName]]} {
          set net [dict get $copy [$net getName]]
        }
        [$clone findITerm [[$in getMTerm] getName]] connect $net
      }
      incr index
    }
    dict set copies $value [dict get $copy [$end_net getName]]
  }

  # the register's input = cut ? copy 1 : copy 0
  set inverter [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] $shannon_inverter] shannon_${tag}_inv]
  set mux [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] $shannon_mux] shannon_${tag}_mux]
  foreach inst [list $inverter $mux] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new [$inst getName]
  }
  set inverted [odb::dbNet_create $block shannon_${tag}_cut_n]
  set selected [odb::dbNet_create $block shannon_${tag}_out]
  [$inverter findITerm A] connect $cut
  [$inverter findITerm Y] connect $inverted
  [$mux findITerm A1] connect $cut
  [$mux findITerm A2] connect [dict get $copies 1]
  [$mux findITerm B1] connect $inverted
  [$mux findITerm B2] connect [dict get $copies 0]
  [$mux findITerm Y] connect $selected
  $iterm disconnect
  $iterm connect $selected

  # logic of the cone that now drives nothing
  set removed 0
  set again 1
  while {$again} {
    set again 0
    dict for {name inst} $cone {
      if {[$block findInst $name] eq "NULL"} continue
      set used 0
      foreach net [shannon_output_nets $inst] {
        if {[llength [$net getBTerms]]} {
          set used 1
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            set used 1
          }
        }
      }
      if {!$used} {
        set nets [shannon_output_nets $inst]
        set names [list $name {*}[lmap net $nets {$net getName}]]
        odb::dbInst_destroy $inst
        foreach net $nets {
          odb::dbNet_destroy $net
        }
        # the repair's list of held objects loses them too
        if {[info exists ::held_objects]} {
          foreach gone $names {
            set at [lsearch -exact $::held_objects $gone]
            if {$at >= 0} {
              set ::held_objects [lreplace $::held_objects $at $at]
            }
          }
        }
        incr removed
        set again 1
      }
    }
  }
  foreach name [dict keys $held_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
  foreach name [dict keys $held_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "eco: %s takes its input through a copy of its %d-cell cone for each value of %s, %d cells of the cone removed" \
    [[$iterm getInst] getName] [dict size $cone] [$cut getName] $removed]
  return $new
}

# The number of logic cells other than buffers and inverters on the path
# after the net.
proc shannon_depth {path_end net} {
  set block [ord::get_db_block]
  set depth 0
  set after 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![shannon_is_logic $inst]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[get_property $pin direction] eq "input" && [$iterm getNet] eq $net} {
      set after 1
    }
    if {$after && [get_property $pin direction] eq "output" && ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      incr depth
    }
  }
  return $depth
}

# Expands up to count registers (of the given ones, if any are given) that
# end paths from input ports with less than margin ps of setup slack, where
# the path passes two gates or more after the cut, buffers and inverters
# aside. Returns the names of the new cells.
proc shannon_late_ports {margin count {registers {}}} {
  if {![info exists ::shannon_registers]} {
    set ::shannon_registers {}
  }
  set block [ord::get_db_block]
  set new {}
  set done {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    if {[dict size $done] >= $count} break
    if {![get_property [get_property $path_end startpoint] is_port]} continue
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [dict exists $done [$inst getName]]} continue
    if {[dict size $registers] && ![dict exists $registers [$inst getName]]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set cut [shannon_cut_net $path_end [$iterm getNet]]
    if {$cut eq ""} {
      puts "eco: [$inst getName] has no net that all of its port's paths share"
      continue
    }
    if {[shannon_depth $path_end $cut] < 2} continue
    set tag [::shannon_next_tag]
    set cells [shannon_expand $iterm $cut $tag]
    if {[llength $cells]} {
      dict set ::shannon_registers [$inst getName] 1
    }
    lappend new {*}$cells
    dict set done [$inst getName] 1
  }
  return $new
}

# a tag that no cell of the database carries yet
proc shannon_next_tag {} {
  set block [ord::get_db_block]
  set index 1
  while {[$block findInst shannon_s${index}_mux] ne "NULL" || [$block findInst shannon_s${index}_tie0] ne "NULL"} {
    incr index
  }
  return s$index
}

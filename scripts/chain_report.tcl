set max_flops 400
set balance_limit 5.0
set edge_limit 30.0
set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)

# The phase generator's two flops make the shift clocks and stay off the chains.
set unscanned_pattern {u_phase_generator.*}
set unscanned_expected [expr {$level eq "ftu_top" ? 2 : 0}]

proc give_up {message} {
  puts "ERROR chain_report: $message"
  exit 2
}

set failures 0
set failures_shown 0
proc fail {message} {
  global failures failures_shown
  incr failures
  if {[incr failures_shown] <= 20} {
    puts "FAIL $message"
  }
}

foreach file [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_CHAINS)] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# connectivity
proc cell_of {inst} {
  [$inst getMaster] getName
}

proc is_flop {inst} {
  regexp {^(SDF|DFF|ASYNC_DFF)} [cell_of $inst]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc is_port {object} {
  string match *dbBTerm* $object
}

# The pin or port that drives a scan input, past buffers, inverters and
# lockup latches. Returns the source and the latches passed.
proc scan_source {net} {
  set latches {}
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver]} {
      return [list $driver $latches]
    }
    set inst [$driver getInst]
    set cell [cell_of $inst]
    if {[regexp {^(CK)?(BUF|HB|INV)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(DHL|DLL)} $cell]} {
      lappend latches $inst
      set net [[$inst findITerm D] getNet]
    } else {
      return [list $driver $latches]
    }
  }
  list "" $latches
}

# The port or cell that makes a clock, past the tree's buffers and inverters
# and past clock gates when through_gates is set. Returns the source and
# whether the path inverts.
proc clock_source {net through_gates} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver]} {
      return [list $driver $inverted]
    }
    set inst [$driver getInst]
    set cell [cell_of $inst]
    if {[regexp {^(CK)?(BUF|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(CK)?INV} $cell]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {$through_gates && [string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list $driver $inverted]
    }
  }
  list "" $inverted
}

proc describe {object} {
  if {$object eq ""} {
    return "nothing"
  }
  if {[is_port $object]} {
    return "port [$object getName]"
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Shift phase of a clock net and the edge that a rising-edge flop sees on it.
# The slice has one clock port. At the top, a clock comes from one of the
# clock muxes, whose shift input is fed by one gate of the phase generator.
set phase_cache {}
proc clock_phase {net} {
  global phase_cache level block
  if {[dict exists $phase_cache $net]} {
    return [dict get $phase_cache $net]
  }
  lassign [clock_source $net 1] source inverted
  set result ""
  if {$level eq "ftu_slice"} {
    if {[is_port $source] && [$source getName] eq "clk"} {
      set result [list clk $inverted]
    }
  } elseif {$source ne "" && ![is_port $source]} {
    set mux_pattern {^(.*u_(group|slice)_clock_mux)\.u_mode_select$}
    if {[regexp $mux_pattern [[$source getInst] getName] -> mux]} {
      set select [$block findInst "$mux.u_test_select"]
      if {$select ne "NULL"} {
        lassign [clock_source [[$select findITerm A2] getNet] 0] gate gate_inverted
        set gate_pattern {u_phase_generator\.g_phase\\?\[(\d+)\\?\]\.u_gate}
        if {$gate ne "" && ![is_port $gate] && [regexp $gate_pattern [[$gate getInst] getName] -> phase]} {
          set result [list shift_clk$phase [expr {$inverted ^ $gate_inverted}]]
        }
      }
    }
  }
  if {$result eq ""} {
    set result [list "" 0 [describe $source]]
  }
  dict set phase_cache $net $result
  return $result
}

# phase and edge of a flop, as "phase rise" or "phase fall"
proc flop_edge {inst} {
  lassign [clock_phase [[$inst findITerm CLK] getNet]] phase inverted source
  if {$phase eq ""} {
    return [list "" $source]
  }
  set falling [expr {[regexp {^(SDFL|DFFL)} [cell_of $inst]] ^ $inverted}]
  list "$phase [expr {$falling ? "fall" : "rise"}]"
}

# chain file: a header row naming the columns chain, position, instance and
# optionally phase, the shift phase that stitching gave the chain
set file [open $::env(CHECK_CHAINS)]
set columns [split [gets $file] \t]
foreach column {chain position instance} {
  if {$column ni $columns} {
    give_up "$::env(CHECK_CHAINS) has no column named $column"
  }
}
set chains {}
set stitched_phases {}
set line_number 1
while {[gets $file line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != [llength $columns]} {
    give_up "cannot read line $line_number of $::env(CHECK_CHAINS): $line"
  }
  foreach column $columns value $fields {
    set row($column) $value
  }
  if {![string is digit -strict $row(chain)] || ![string is digit -strict $row(position)] || $row(instance) eq ""} {
    give_up "cannot read line $line_number of $::env(CHECK_CHAINS): $line"
  }
  set chain $row(chain)
  set length [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
  if {$row(position) != $length} {
    give_up "line $line_number puts $row(instance) at position $row(position) of chain $chain, expected $length"
  }
  dict lappend chains $chain $row(instance)
  if {[info exists row(phase)]} {
    dict set stitched_phases $chain $row(phase)
  }
}
close $file
if {![dict size $chains]} {
  give_up "$::env(CHECK_CHAINS) lists no chain"
}

# own flops, and hardened blocks whose chains the unit report needs
set flops {}
set block_masters [expr {[info exists ::env(CHECK_BLOCKS)] ? [dict keys $::env(CHECK_BLOCKS)] : {}}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_flop $inst]} {
    dict set flops [$inst getName] $inst
  } elseif {[$master isBlock] && ![string match fakeram* [$master getName]] && [$master getName] ni $block_masters} {
    give_up "[$inst getName] is a block ([$master getName]) with no chain figures"
  }
}
if {![dict size $flops]} {
  give_up "$level has no flops in $::env(CHECK_DEF)"
}

# every chain: membership, connection, phase
set on_chain {}
set edges {}
set latch_count 0
set lengths {}
set long_chains {}
dict for {chain members} [lsort -integer -stride 2 -index 0 $chains] {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    fail "chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port"
    continue
  }
  set previous $in_port
  set previous_edge ""
  foreach name $members {
    if {![dict exists $flops $name]} {
      fail "chain $chain lists $name, which is not a flop of the layout"
      set previous ""
      continue
    }
    if {[dict exists $on_chain $name]} {
      fail "$name is on chain [dict get $on_chain $name] and again on chain $chain"
    }
    dict set on_chain $name $chain
    set inst [dict get $flops $name]

    lassign [flop_edge $inst] edge source
    if {$edge eq ""} {
      fail "the clock of $name comes from $source, not from a shift phase"
    } else {
      dict incr edges $edge
    }

    lassign [scan_source [[$inst findITerm SI] getNet]] driver latches
    if {$previous ne "" && $driver ne $previous} {
      fail "chain $chain is broken before $name: its scan input comes from [describe $driver], not [describe $previous]"
    }
    incr latch_count [llength $latches]
    if {$previous_edge ne "" && $edge ne "" && [lindex $edge 0] ne [lindex $previous_edge 0]} {
      if {[llength $latches]} {
        puts "chain $chain passes from [lindex $previous_edge 0] to [lindex $edge 0] through [[lindex $latches 0] getName]"
      } else {
        fail "chain $chain passes from [lindex $previous_edge 0] to [lindex $edge 0] at $name with no lockup latch"
      }
    }
    if {$level ne "ftu_slice" && $edge ne "" && [dict exists $stitched_phases $chain] &&
        [lindex $edge 0] ne "shift_clk[dict get $stitched_phases $chain]"} {
      fail "chain $chain is listed in phase [dict get $stitched_phases $chain], but $name shifts on [lindex $edge 0]"
    }
    set previous [$inst findITerm QN]
    set previous_edge $edge
  }
  lassign [scan_source [$out_port getNet]] driver latches
  if {$previous ne "" && $driver ne $previous} {
    fail "chain $chain ends at [describe $driver] instead of its last flop"
  }
  set length [llength $members]
  if {$length > $max_flops} {
    lappend long_chains "$chain ($length)"
  }
  lappend lengths $length
}
if {[llength $long_chains]} {
  fail "[llength $long_chains] chains hold over $max_flops flops: [join [lrange $long_chains 0 5] {, }][expr {[llength $long_chains] > 6 ? " ..." : ""}]"
}

# flops on no chain
set unscanned 0
dict for {name inst} $flops {
  if {[dict exists $on_chain $name]} continue
  if {[string match $unscanned_pattern $name]} {
    incr unscanned
  } else {
    fail "$name ([cell_of $inst]) is on no chain"
  }
}
if {$unscanned != $unscanned_expected} {
  fail "$unscanned flops of the phase generator stay off the chains, expected $unscanned_expected"
}

set scanned [dict size $on_chain]
puts [format "%s at %s: %d chains, %d flops on them, %d phase generator flops off them, %d lockup latches" \
  $level $stage [llength $lengths] $scanned $unscanned $latch_count]
set own_edges [lmap {edge count} [lsort -stride 2 -index 0 $edges] { format "%s %s %d" {*}$edge $count }]
puts "$level flops by shift edge: [join $own_edges {, }]"

# Balance is how much longer the longest chain is than the shortest, as a
# percentage of the shortest (specification, section Scan); the mean is the
# scanned flops over the chains.
proc balance {lengths} {
  set total [tcl::mathop::+ {*}$lengths]
  set mean [expr {double($total) / [llength $lengths]}]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  list $mean $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]
}

lassign [balance $lengths] mean shortest longest spread
puts [format "%s chains hold %d to %d flops, mean %.1f" $level $shortest $longest $mean]
puts [format "FIGURE %s_chain_max_flops %d" $level $longest]
puts [format "FIGURE %s_chain_balance_pct %.1f" $level $spread]
if {$spread > $balance_limit} {
  fail [format "%s chains: the longest is %.1f%% longer than the shortest, over %.0f%%" $level $spread $balance_limit]
}

if {[info exists ::env(CHECK_COUNTS)]} {
  file mkdir [file dirname $::env(CHECK_COUNTS)]
  set file [open $::env(CHECK_COUNTS) w]
  puts $file "lengths $lengths"
  foreach {edge count} $edges {
    puts $file "edge [lindex $edge 1] $count"
  }
  close $file
}

# whole unit: the hardened slices are placed at the top with their own chains
if {[info exists ::env(CHECK_BLOCKS)]} {
  set unit_lengths $lengths
  set unit_edges $edges
  set block_phases {}

  # what drives each scan_out port, past buffers
  set output_sources {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      dict set output_sources [lindex [scan_source [$bterm getNet]] 0] [$bterm getName]
    }
  }
  foreach {master counts} $::env(CHECK_BLOCKS) {
    if {![file readable $counts]} {
      give_up "no chain figures for the hardened block $master ($counts)"
    }
    set block_lengths {}
    set block_edges {}
    set file [open $counts]
    while {[gets $file line] >= 0} {
      if {[regexp {^lengths ([\d ]+)$} $line -> values]} {
        set block_lengths $values
      } elseif {[regexp {^edge (rise|fall) (\d+)$} $line -> edge count]} {
        dict set block_edges $edge $count
      } else {
        give_up "cannot read the chain figures of $master: $line"
      }
    }
    close $file
    if {![llength $block_lengths]} {
      give_up "the chain figures of $master list no chain"
    }

    set copies [lsearch -all -inline -exact [lmap inst [$block getInsts] { [$inst getMaster] getName }] $master]
    if {![llength $copies]} {
      give_up "$level holds no instance of the hardened block $master"
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set name [$inst getName]
      lassign [clock_phase [[$inst findITerm clk] getNet]] phase inverted source
      if {$phase eq ""} {
        fail "the clock of $name comes from $source, not from a shift phase"
        continue
      }
      if {[regexp {(\d+)$} $name -> index] && $phase ne "shift_clk$index"} {
        fail "$name shifts on $phase, planned shift_clk$index"
      }
      lappend block_phases "$name $phase"
      dict for {edge count} $block_edges {
        if {$inverted} {
          set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        dict incr unit_edges [list $phase $edge] $count
      }

      # each of the block's chains runs from a scan_in port to a scan_out port
      set chain 0
      foreach length $block_lengths {
        set pin_in [$inst findITerm "scan_in\[$chain\]"]
        set pin_out [$inst findITerm "scan_out\[$chain\]"]
        if {$pin_in eq "NULL" || $pin_out eq "NULL"} {
          fail "$name has no scan pins for its chain $chain"
          incr chain
          continue
        }
        lassign [scan_source [$pin_in getNet]] driver latches
        if {![is_port $driver] || ![string match scan_in* [$driver getName]]} {
          fail "$name/scan_in\[$chain\] is driven by [describe $driver], not by a scan_in port"
        }
        set reached [dict exists $output_sources $pin_out]
        if {!$reached} {
          fail "$name/scan_out\[$chain\] reaches no scan_out port"
        }
        lappend unit_lengths $length
        incr chain
      }
    }
  }

  puts "hardened blocks by shift phase: [join $block_phases {, }]"

  lassign [balance $unit_lengths] mean shortest longest spread
  puts [format "unit: %d chains hold %d to %d flops, mean %.1f" [llength $unit_lengths] $shortest $longest $mean]
  puts [format "FIGURE unit_chain_max_flops %d" $longest]
  puts [format "FIGURE unit_chain_balance_pct %.1f" $spread]
  if {$longest > $max_flops} {
    fail "a chain of the unit holds $longest flops, over $max_flops"
  }
  if {$spread > $balance_limit} {
    fail [format "the unit's chains: the longest is %.1f%% longer than the shortest, over %.0f%%" $spread $balance_limit]
  }

  set total [tcl::mathop::+ {*}[dict values $unit_edges]]
  set largest 0.0
  set shares {}
  foreach {edge count} [lsort -stride 2 -index 0 $unit_edges] {
    set share [expr {100.0 * $count / $total}]
    set largest [expr {max($largest, $share)}]
    lappend shares [format "%s %s %d (%.1f%%)" {*}$edge $count $share]
  }
  puts "unit flops by shift edge: [join $shares {, }]"
  puts [format "FIGURE unit_shift_edge_max_pct %.1f" $largest]
  if {$largest > $edge_limit} {
    fail [format "%.1f%% of the unit's flops shift on one edge, over %.0f%%" $largest $edge_limit]
  }
}

if {$failures} {
  puts "chain_report: $failures failures"
  exit 1
}
puts "chain_report: passed"

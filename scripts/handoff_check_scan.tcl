set level $::env(CHECK_LEVEL)

proc give_up {message} {
  puts "ERROR handoff-check-scan: $message"
  exit 2
}

set failures 0
proc fail {message} {
  global failures
  if {[incr failures] <= 20} {
    puts "FAIL $message"
  }
}

foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_DEF) $::env(CHECK_TABLE)] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}

# The layout with the SCANDEF's chains added, so that the reader resolves
# every instance and pin that a chain names.
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dft [$block getDft]

proc plain {name} {
  string map {\\ {}} $name
}

set instances {}
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}

# chain table: one row a flop, in shift order, with the chain's ports and
# phase. A flop inside a hardened block is named through its instance.
set stream [open $::env(CHECK_TABLE)]
set columns [split [gets $stream] \t]
foreach column {chain scan_in scan_out position instance} {
  if {$column ni $columns} {
    give_up "$::env(CHECK_TABLE) has no column $column"
  }
}
set table {}
set line_number 1
while {[gets $stream line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != [llength $columns]} {
    give_up "cannot read line $line_number of $::env(CHECK_TABLE)"
  }
  foreach column $columns value $fields {
    set row($column) $value
  }
  set chain $row(chain)
  if {![dict exists $table $chain]} {
    dict set table $chain ports [list $row(scan_in) $row(scan_out)]
    dict set table $chain phase [expr {[info exists row(phase)] ? $row(phase) : ""}]
    dict set table $chain flops {}
  }
  if {$row(position) != [llength [dict get $table $chain flops]]} {
    give_up "line $line_number of $::env(CHECK_TABLE) is out of order"
  }
  dict with table $chain {
    lappend flops $row(instance)
  }
}
close $stream

# the chains of a hardened block, from its own table
set block_table {}
if {[info exists ::env(CHECK_BLOCK_TABLE)]} {
  set stream [open $::env(CHECK_BLOCK_TABLE)]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] chain - - position instance
    dict lappend block_table $chain $instance
  }
  close $stream
}

# chains as the SCANDEF gives them, each element with its bits
set chains {}
foreach chain [$dft getScanChains] {
  set name [$chain getName]
  if {![regexp {^chain_(\d+)$} $name -> number]} {
    fail "chain $name is not named chain_N"
    continue
  }
  set elements {}
  set partitions {}
  foreach partition [$chain getScanPartitions] {
    lappend partitions [$partition getName]
    foreach list [$partition getScanLists] {
      foreach inst [$list getScanInsts] {
        lappend elements [list [plain [[$inst getInst] getName]] [$inst getBits]]
      }
    }
  }
  dict set chains $number [list $partitions $elements]
}
if {![dict size $chains]} {
  fail "the SCANDEF defines no chain"
}
if {[dict size $chains] != [dict size $table]} {
  fail "the SCANDEF defines [dict size $chains] chains, the table [dict size $table]"
}

# The pin or port behind a scan input, past buffers and inverters, and the
# lockup latches on the way.
proc source_of {net} {
  set latches 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $latches] }
      }
      return [list "" $latches]
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(CK)?(BUF|HB|INV)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(DHL|DLL)} $cell]} {
      incr latches
      set net [[$inst findITerm D] getNet]
    } else {
      return [list "[plain [$inst getName]]/[[$driver getMTerm] getName]" $latches]
    }
  }
  list "" $latches
}

# Each chain must hold the table's flops in the table's order and phase,
# and the layout must connect them so: every element's scan input comes
# from the output before it, and the scan_out port from the last one.
set latch_count 0
set flop_count 0
dict for {number entry} [lsort -integer -stride 2 -index 0 $table] {
  if {![dict exists $chains $number]} {
    fail "the SCANDEF has no chain_$number"
    continue
  }
  lassign [dict get $chains $number] partitions elements
  lassign [dict get $entry ports] scan_in scan_out
  set flops [dict get $entry flops]
  set phase [dict get $entry phase]
  set expected_partition [expr {$phase eq "" ? "clk" : "shift_clk$phase"}]
  if {$partitions ne [list $expected_partition]} {
    fail "chain_$number is in partition $partitions, the table gives $expected_partition"
  }

  # elements as the table gives them: a flop, or a block's chain by its bits
  set expected {}
  foreach flop $flops {
    if {[regexp {^([^/]+)/} $flop -> owner]} {
      if {[llength $expected] && [lindex $expected end 0] eq $owner} {
        lset expected end 1 [expr {[lindex $expected end 1] + 1}]
      } else {
        lappend expected [list $owner 1]
      }
    } else {
      lappend expected [list $flop 1]
    }
  }
  if {$elements ne $expected} {
    set at 0
    while {[lindex $elements $at] eq [lindex $expected $at]} { incr at }
    fail "chain_$number differs from the table at element $at: [lindex $elements $at] against [lindex $expected $at]"
    continue
  }
  incr flop_count [llength $flops]

  set previous $scan_in
  foreach element $elements {
    lassign $element name bits
    set inst [dict get $instances $name]
    if {[[$inst getMaster] isBlock]} {

      # the block's chain is the one whose scan_in pin this chain feeds, and
      # its flops must be the table's for this chain
      set block_chain ""
      foreach iterm [$inst getITerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index] &&
            [lindex [source_of [$iterm getNet]] 0] eq $previous} {
          set block_chain $index
        }
      }
      if {$block_chain eq ""} {
        fail "chain_$number: no scan_in pin of $name is fed from $previous"
        break
      }
      set inside [lmap flop [dict get $block_table $block_chain] { string cat $name/ $flop }]
      if {$inside ne $flops} {
        fail "chain_$number: the table's flops are not those of chain $block_chain of $name"
      }
      set previous "$name/scan_out\[$block_chain\]"
      continue
    }
    set in_pin [$inst findITerm SI]
    if {$in_pin eq "NULL"} {
      fail "chain_$number: $name has no scan input"
      break
    }
    lassign [source_of [$in_pin getNet]] source latches
    incr latch_count $latches
    if {$source ne $previous} {
      fail "chain_$number is broken before $name: its scan input comes from $source, not $previous"
    }
    set previous "$name/QN"
  }
  lassign [source_of [[$block findBTerm $scan_out] getNet]] source latches
  incr latch_count $latches
  if {$source ne $previous} {
    fail "chain_$number ends at $source, not at $previous"
  }
}
if {$latch_count != $::env(CHECK_LATCHES)} {
  fail "the chains pass $latch_count lockup latches, the table gives $::env(CHECK_LATCHES)"
}

puts "$level: [dict size $chains] chains in the SCANDEF, $flop_count flops, $latch_count lockup latches"
if {$failures} {
  puts "handoff-check-scan $level: $failures failures"
  exit 1
}
puts "handoff-check-scan $level: passed"

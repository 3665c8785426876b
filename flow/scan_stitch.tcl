set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {10 * $dbu}]

proc plain {name} {
  string map {\\ {}} $name
}

proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Chains stay within one shift phase. A flop's phase is the index of the
# clock mux that drives it, through any clock gate, or 0 where there is none,
# as in a slice, which has a clock pin of its own.
proc phase_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne ""} {
    if {[regexp {g_clock\[(\d+)\]} [plain [$driver getName]] -> phase]} {
      return $phase
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return 0
}

# flops by phase, in a serpentine over vertical stripes 10 um wide
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set column [expr {$x / $stripe}]
  set rank [expr {$column % 2 ? -$y : $y}]
  dict lappend flops [phase_of $inst] [list $column $rank [$inst getName] $inst]
}

# The scan_in ports that drive nothing yet are this level's own, and the
# others already feed the chains of hardened blocks.
set free {}
foreach port [lsort -dictionary [lmap port [get_ports scan_in*] { get_name $port }]] {
  set loads {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  set unused [expr {[llength $loads] == 0}]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    set unused [expr {[llength [[[[lindex $loads 0] findITerm Y] getNet] getITerms]] == 1}]
  }
  if {$unused && [regexp {\[(\d+)\]} $port -> index]} {
    lappend free $index
  }
}

# one chain per phase, then each spare one to the phase with the longest chains
set phases [lsort -integer [dict keys $flops]]
if {[llength $free] < [llength $phases]} {
  error "scan: [llength $free] free scan_in ports for [llength $phases] phases"
}
set chains {}
foreach phase $phases {
  dict set chains $phase 1
}
for {set spare [expr {[llength $free] - [llength $phases]}]} {$spare > 0} {incr spare -1} {
  set longest [lindex $phases 0]
  foreach phase $phases {
    if {[llength [dict get $flops $phase]] / double([dict get $chains $phase]) >
        [llength [dict get $flops $longest]] / double([dict get $chains $longest])} {
      set longest $phase
    }
  }
  dict incr chains $longest
}

# the net behind scan_in, past the buffer that port buffering may have put on it
proc chain_input {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# buffers and tie cells that drive nothing any more
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {[llength [$net getBTerms]] || $driver eq ""} return
    set input [$driver findITerm A]
    set next [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tphase\tposition\tinstance"
foreach phase $phases {
  set members_all [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict get $flops $phase]]]]
  set count [llength $members_all]
  set pieces [dict get $chains $phase]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set chain [lindex $free 0]
    set free [lrange $free 1 end]
    set members [lrange $members_all [expr {$piece * $count / $pieces}] [expr {($piece + 1) * $count / $pieces - 1}]]

    # the path is cut into equal pieces, and chains invert, since SDFH has only QN
    set previous [chain_input "scan_in\[$chain\]"]
    set position 0
    foreach flop $members {
      set inst [lindex $flop 3]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $previous
      }
      puts $chain_file "$chain\t$phase\t$position\t[$inst getName]"
      incr position
    }

    # The cell that held scan_out low now repeats the chain's last QN. A
    # buffer keeps its place, and a tie cell gives way to a new buffer.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $out_net]
    set cell [[$driver getMaster] getName]
    set loads 0
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {[string match TIE* $cell] && $loads == 0} {
      lassign [$driver getLocation] x y
      odb::dbInst_destroy $driver
      set driver [odb::dbInst_create $block $buffer "scan_out_driver_$chain"]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      [$driver findITerm Y] connect $out_net
    } elseif {[string match BUF* $cell]} {
      set tied [[$driver findITerm A] getNet]
      [$driver findITerm A] disconnect
      remove_unloaded $tied
    } else {
      error "scan: scan_out\[$chain\] is driven by $cell"
    }
    [$driver findITerm A] connect $previous
    puts "scan: chain $chain, phase $phase, holds [llength $members] flops"
  }
}
close $chain_file
global_connect

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/parasitics.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# the view holds the level's own clock latency, not the latency ahead of it
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $::env(ABSTRACT_VIEW)]] $::env(ABSTRACT_VIEW)
# The obstructions follow the slice's own shapes, merged. Covering each
# used layer whole also covers the pins at the edge, which the top's router
# then cannot reach.
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef $::env(ABSTRACT_LEF)
}

# The writer merges the slice's wires at the edge into obstructions that
# cover the pins too, which the top's router reports as shorts wherever it
# reaches one. Each signal pin, widened by 0.1 um and deepened by 0.05 um,
# is cut out of the obstructions on its layer. Less width leaves the pins
# at the ends of a row without an access point.
proc cut_out {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole a1 b1 a2 b2
  if {$a1 >= $x2 || $a2 <= $x1 || $b1 >= $y2 || $b2 <= $y1} {
    return [list $rect]
  }
  set pieces {}
  if {$a1 > $x1} { lappend pieces [list $x1 $y1 $a1 $y2] }
  if {$a2 < $x2} { lappend pieces [list $a2 $y1 $x2 $y2] }
  set left [expr {max($x1, $a1)}]
  set right [expr {min($x2, $a2)}]
  if {$b1 > $y1} { lappend pieces [list $left $y1 $right $b1] }
  if {$b2 < $y2} { lappend pieces [list $left $b2 $right $y2] }
  return $pieces
}

if {[info exists ::env(ABSTRACT_LEF)]} {
  set file [open $::env(ABSTRACT_LEF)]
  set lines [split [read $file] \n]
  close $file

  set holes {}
  set signal 1
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} { set signal 1 }
    if {[regexp {USE\s+(POWER|GROUND)} $line]} { set signal 0 }
    if {[regexp {^\s*OBS} $line]} break
    if {[regexp {LAYER\s+(\S+)} $line -> layer]} continue
    if {$signal && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      set grow_x [expr {$x2 - $x1 < $y2 - $y1 ? 0.1 : 0.05}]
      set grow_y [expr {$x2 - $x1 < $y2 - $y1 ? 0.05 : 0.1}]
      dict lappend holes $layer [list [expr {$x1 - $grow_x}] [expr {$y1 - $grow_y}] \
        [expr {$x2 + $grow_x}] [expr {$y2 + $grow_y}]]
    }
  }

  set output {}
  set in_obstructions 0
  foreach line $lines {
    if {[regexp {^\s*OBS} $line]} { set in_obstructions 1 }
    if {$in_obstructions && [regexp {^\s*END\s*$} $line]} { set in_obstructions 0 }
    if {$in_obstructions && [regexp {LAYER\s+(\S+)} $line -> layer]} {
      lappend output $line
      continue
    }
    if {$in_obstructions && [dict exists $holes $layer] &&
        [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x1 y1 x2 y2]} {
      set pieces [list [list $x1 $y1 $x2 $y2]]
      foreach hole [dict get $holes $layer] {
        set next {}
        foreach piece $pieces {
          lappend next {*}[cut_out $piece $hole]
        }
        set pieces $next
      }
      foreach piece $pieces {
        lappend output [format "%sRECT  %.4f %.4f %.4f %.4f ;" $indent {*}$piece]
      }
      continue
    }
    lappend output $line
  }
  set file [open $::env(ABSTRACT_LEF) w]
  puts -nonewline $file [join $output \n]
  close $file
}

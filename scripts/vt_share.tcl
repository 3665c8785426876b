set limit 28.0
set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)

proc give_up {message} {
  puts "ERROR vt_share: $message"
  exit 2
}

foreach file [concat $::env(CHECK_DEF) $::env(CHECK_LEFS)] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# A hardened block counts as the cells of its own level, from the file that
# this script wrote there.
set blocks {}
if {[info exists ::env(CHECK_BLOCKS)]} {
  foreach {master counts} $::env(CHECK_BLOCKS) {
    if {![file readable $counts]} {
      give_up "no counts for the hardened block $master ($counts)"
    }
    set file [open $counts]
    set line [string trim [read $file]]
    close $file
    if {![regexp {^cells (\d+) slvt (\d+)$} $line -> cells slvt]} {
      give_up "cannot read the counts of $master: $line"
    }
    dict set blocks $master [list $cells $slvt]
  }
}

# Taps, fill and decap carry no logic and are counted on neither side, so
# the share does not fall when fill goes in. SRAMs count as instances.
array set vt {L 0 R 0 SL 0}
set macros 0
set physical 0
set copies {}
set own_cells 0
set unit_cells 0
set unit_slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr physical
    continue
  }
  if {[$master isBlock]} {
    if {[dict exists $blocks $name]} {
      dict incr copies $name
      lassign [dict get $blocks $name] cells slvt
      incr unit_cells $cells
      incr unit_slvt $slvt
    } elseif {[string match fakeram* $name]} {
      incr macros
    } else {
      give_up "[$inst getName] is a block ($name) with no counts"
    }
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> threshold]} {
    give_up "[$inst getName] is a $name, whose threshold cannot be read from its name"
  }
  incr vt($threshold)
}
foreach name [dict keys $blocks] {
  if {![dict exists $copies $name]} {
    give_up "$level holds no instance of the hardened block $name"
  }
}
set own_cells [expr {$vt(L) + $vt(R) + $vt(SL) + $macros}]
if {$own_cells == 0} {
  give_up "$level has no cells in $::env(CHECK_DEF)"
}
incr unit_cells $own_cells
incr unit_slvt $vt(SL)

if {[info exists ::env(CHECK_COUNTS)]} {
  file mkdir [file dirname $::env(CHECK_COUNTS)]
  set file [open $::env(CHECK_COUNTS) w]
  puts $file "cells $unit_cells slvt $unit_slvt"
  close $file
}

# report
set own_share [expr {100.0 * $vt(SL) / $own_cells}]
puts [format "%s at %s: LVT %d, RVT %d, SLVT %d, SRAMs %d, left out %d taps and fillers" \
  $level $stage $vt(L) $vt(R) $vt(SL) $macros $physical]
puts [format "FIGURE %s_slvt_share_pct %.1f" $level $own_share]
set failures 0
if {$own_share > $limit} {
  puts [format "FAIL %s: SLVT %.1f%% of its own cells, over %.0f%%" $level $own_share $limit]
  incr failures
}
if {[dict size $blocks]} {
  set unit_share [expr {100.0 * $unit_slvt / $unit_cells}]
  puts [format "unit: %d SLVT of %d cells, hardened blocks included" $unit_slvt $unit_cells]
  puts [format "FIGURE unit_slvt_share_pct %.1f" $unit_share]
  if {$unit_share > $limit} {
    puts [format "FAIL unit: SLVT %.1f%%, over %.0f%%" $unit_share $limit]
    incr failures
  }
}
exit [expr {$failures ? 1 : 0}]

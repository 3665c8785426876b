set limit 7.0
set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)

proc give_up {message} {
  puts "ERROR hold_buffers: $message"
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
set dbu [$block getDbUnitsPerMicron]

# areas of the hardened blocks
set blocks {}
if {[info exists ::env(CHECK_BLOCKS)]} {
  foreach {master counts} $::env(CHECK_BLOCKS) {
    if {![file readable $counts]} {
      give_up "no areas for the hardened block $master ($counts)"
    }
    set file [open $counts]
    set line [string trim [read $file]]
    close $file
    if {![regexp {^cell_area ([\d.]+) hold_area ([\d.]+)$} $line -> cell_area hold_area]} {
      give_up "cannot read the areas of $master: $line"
    }
    dict set blocks $master [list $cell_area $hold_area]
  }
}

# Hold repair names its buffers hold<N>, and a delay cell (HB) serves no
# other purpose, so both count. Taps, fill and decap are left out of the
# total, as in the SLVT share.
set cell_area 0.0
set hold_area 0.0
set named 0
set delay_cells 0
set tree_buffers 0
set copies {}
set unit_cell_area 0.0
set unit_hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    continue
  }
  if {[$master isBlock]} {
    if {[dict exists $blocks [$master getName]]} {
      dict incr copies [$master getName]
      lassign [dict get $blocks [$master getName]] block_cells block_hold
      set unit_cell_area [expr {$unit_cell_area + $block_cells}]
      set unit_hold_area [expr {$unit_hold_area + $block_hold}]
    } elseif {![string match fakeram* [$master getName]]} {
      give_up "[$inst getName] is a block ([$master getName]) with no areas"
    }
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set leaf [lindex [split [$inst getName] ./] end]
  if {[string match clkbuf_* $leaf]} {
    incr tree_buffers
  }
  set is_named [regexp {^hold\d+$} $leaf]
  set is_delay [string match HB* [$master getName]]
  if {$is_named || $is_delay} {
    set hold_area [expr {$hold_area + $area}]
    incr named $is_named
    incr delay_cells $is_delay
  }
}
foreach name [dict keys $blocks] {
  if {![dict exists $copies $name]} {
    give_up "$level holds no instance of the hardened block $name"
  }
}
if {$cell_area == 0.0} {
  give_up "$level has no standard cells in $::env(CHECK_DEF)"
}
set unit_cell_area [expr {$unit_cell_area + $cell_area}]
set unit_hold_area [expr {$unit_hold_area + $hold_area}]

if {[info exists ::env(CHECK_COUNTS)]} {
  file mkdir [file dirname $::env(CHECK_COUNTS)]
  set file [open $::env(CHECK_COUNTS) w]
  puts $file [format "cell_area %.3f hold_area %.3f" $unit_cell_area $unit_hold_area]
  close $file
}

# report
if {$tree_buffers == 0} {
  puts "$level at $stage: no clock tree yet, so hold repair has not run"
} else {
  puts "$level at $stage: clock tree of $tree_buffers buffers"
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s: %d repair buffers and %d delay cells, %.1f of %.1f um2" \
  $level $named $delay_cells $hold_area $cell_area]
puts [format "FIGURE %s_hold_buffer_area_pct %.2f" $level $share]
set failures 0
if {$share >= $limit} {
  puts [format "FAIL %s: hold cells %.2f%% of cell area, not under %.0f%%" $level $share $limit]
  incr failures
}
if {[dict size $blocks]} {
  set unit_share [expr {100.0 * $unit_hold_area / $unit_cell_area}]
  puts [format "unit: %.1f of %.1f um2, hardened blocks included" $unit_hold_area $unit_cell_area]
  puts [format "FIGURE unit_hold_buffer_area_pct %.2f" $unit_share]
  if {$unit_share >= $limit} {
    puts [format "FAIL unit: hold cells %.2f%% of cell area, not under %.0f%%" $unit_share $limit]
    incr failures
  }
}
exit [expr {$failures ? 1 : 0}]

source $::env(PROJECT_DIR)/flow/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area, with each flop counted as the scan flop it becomes
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# taps every 25 um along each row, and one at each end of a row segment
set tap_share [expr {0.108 / 25.0 + 4 * 0.108 / 250.0}]
set core_area [expr {($cell_area + $macro_area) / ($plan_slice_utilization - $tap_share)}]

# The slice is shaped so that four of them, two channels and the two bands
# make a die 1.2 times wider than tall. With w h = A that is the root of
# 2w + c = r (2h + c + n + s).
set bands [expr {$plan_channel + $plan_north_band + $plan_south_band}]
set b [expr {$plan_channel - $plan_die_ratio * $bands}]
set width [expr {(-$b + sqrt($b * $b + 16.0 * $plan_die_ratio * $core_area)) / 4.0}]
set width [expr {round($width / $plan_grid_x) * $plan_grid_x}]
set height [expr {round($core_area / $width / $plan_grid_y) * $plan_grid_y}]

puts [format "slice outline %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area + $tap_share * $width * $height) / ($width * $height)}]]

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"

source $::env(PROJECT_DIR)/flow/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

proc outline_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {ceil(double([$master getWidth]) / $dbu / 0.054) * 0.054}] \
    [expr {ceil(double([$master getHeight]) / $dbu / 0.27) * 0.27}]
}

# slices 2x2 between the bands: 0 north-west, 1 north-east, 2 south-west and
# 3 south-east. The east column is mirrored, so that every slice's inner
# edge, with its clock pin, faces the channel crossing. Slices and SRAMs
# stand on whole plan_grid_y steps, which keeps their pins on the M4 tracks,
# so the channel between the rows is the widest whole step within
# plan_channel.
set lower_row [expr {ceil($plan_south_band / $plan_grid_y) * $plan_grid_y}]
set upper_row [expr {$lower_row + [lindex [outline_of ftu_slice] 1] + floor($plan_channel / $plan_grid_y) * $plan_grid_y}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ftu_slice"} continue
  set name [$inst getName]
  if {![regexp {u_slice(\d)} $name -> index]} {
    error "no place planned for slice $name"
  }
  lassign [outline_of [[$inst getMaster] getName]] width height
  set x [expr {$index % 2 ? $die_width - $width : 0.0}]
  set y [expr {$index < 2 ? $upper_row : $lower_row}]
  set orient [expr {$index % 2 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# In the south band the output buffer's four SRAMs stand in the south-east
# and the length queue's two in the south-west. Each pair faces a shared
# channel in which its read logic sits, as in the slices.
set channel $plan_sram_channel
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master]} continue
  set name [string map {\\ {}} [$inst getName]]
  lassign [outline_of [[$inst getMaster] getName]] width height
  if {[regexp {u_outbuf\.g_sram\[(\d)\]} $name -> bank]} {
    set start [expr {$die_width / 2 + 0.25 * $die_width - (4 * $width + $channel + 2 * $channel) / 2}]
    set pair [expr {$bank / 2}]
    set x [expr {$start + $pair * (2 * $width + 2 * $channel) + ($bank % 2) * ($width + $channel)}]
  } elseif {[regexp {u_lenq\.g_bank\[(\d)\]} $name -> bank]} {
    set start [expr {0.25 * $die_width - ($width + $channel / 2)}]
    set x [expr {$start + $bank * ($width + $channel)}]
  } else {
    error "no place planned for SRAM $name"
  }
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {floor(($plan_south_band - $height) / 2 / $plan_grid_y) * $plan_grid_y}]
  set orient [expr {$bank % 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

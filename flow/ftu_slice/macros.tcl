source $::env(PROJECT_DIR)/flow/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set slice_width [expr {double([$die xMax]) / $dbu}]
set slice_height [expr {double([$die yMax]) / $dbu}]

# macro outline rounded up to whole sites and rows, so that every position
# computed from it lies on the placement grid
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {ceil(double([$master getWidth]) / $dbu / 0.054) * 0.054}]
  set height [expr {ceil(double([$master getHeight]) / $dbu / 0.27) * 0.27}]
  list $width $height
}

# SRAM pins stand on M4 tracks only where the macro sits on a whole number
# of plan_grid_y steps, so the top row sits that far down from the edge.
proc below_edge {edge height step} {
  expr {floor(($edge - $height) / $step + 1e-6) * $step}
}

set channel $plan_sram_channel
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# Banks 2 and 1 stand back to back one site apart, because their M4
# obstructions reach their edges and the widths rounded to sites would leave
# less than the M4 spacing between them.
set site 0.054
set bank [[ord::get_db] findMaster fakeram_256x128]
set bank_width [expr {ceil(double([$bank getWidth]) / $dbu / $site) * $site}]
set banks_width [expr {4 * $bank_width + 2 * $channel + $site}]
set separator_x [expr {$banks_width + 2 * $halo}]

# Each lane keeps its boundary banks along its outer edge in the bottom row,
# lane 0 to the west and lane 1 mirrored to the east. Banks 0 and 2 face
# each other across one channel, which gathers slots 0 to 3, and banks 1 and
# 3 across another for slots 4 to 7. The configuration SRAMs take the outer
# top corners and face the lane logic in the top band.
#
# Nothing but M5 crosses an SRAM, so horizontal wiring between a lane's
# channels and its logic has only the strip between the two rows. The
# separators therefore stand stacked between the lanes' banks, facing a
# channel that opens into the top band, and the top band is left whole for
# the lane logic, the table writes and the wiring across the slice.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  lassign [macro_size $inst] width height
  if {![regexp {g_lane\[(\d+)\]} $plain -> lane]} {
    error "SRAM $name belongs to no lane"
  }
  if {[regexp {g_boundary\[(\d+)\]} $plain -> bank]} {
    set y 0.0
    switch $bank {
      0 { set x 0.0; set orient MY }
      2 { set x [expr {$width + $channel}]; set orient R0 }
      1 { set x [expr {2 * $width + $channel + $site}]; set orient MY }
      3 { set x [expr {3 * $width + 2 * $channel + $site}]; set orient R0 }
    }
  } elseif {[string match *u_config* $name]} {
    set x 0.0
    set y [below_edge $slice_height $height $plan_grid_y]
    set orient MY
  } elseif {[string match *u_separator* $name]} {
    set step [expr {ceil(($height + 2 * $halo) / $plan_grid_y) * $plan_grid_y}]
    set y [expr {$lane * $step}]
    set gap [expr {$slice_width - $banks_width - $separator_x - $width}]
    if {$gap < 12.0} {
      error [format "separator channel of %.1f um, under the 12 um that its logic needs" $gap]
    }
    place_macro -macro_name $name -location [list $separator_x $y] -orientation MY -exact
    $inst setPlacementStatus FIRM
    continue
  } else {
    error "no place planned for SRAM $name"
  }
  if {$lane == 1} {
    set x [expr {$slice_width - $x - $width}]
    set orient [expr {$orient eq "MY" ? "R0" : "MY"}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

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

# pin-access channels between facing SRAMs hold the read-data logic and the
# hold buffers on address and enables. They are 300 sites (16.2 um) wide so
# that their rows, less the halos, stay over the 14 um that taps need.
set channel 16.2

# Each lane keeps its SRAMs along its outer edge, lane 0 to the west and
# lane 1 mirrored to the east, with every pin edge turned to lane logic. In
# the bottom row boundary banks 0 and 2 face each other across one channel,
# which gathers slots 0 to 3, and banks 1 and 3 across another for slots 4
# to 7. In the top row the separator faces the channel beside it, over the
# boundary banks, and the configuration SRAM faces the middle of the slice.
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
      1 { set x [expr {2 * $width + $channel}]; set orient MY }
      3 { set x [expr {3 * $width + 2 * $channel}]; set orient R0 }
    }
  } elseif {[string match *u_separator* $name]} {
    set x 0.0
    set y [expr {$slice_height - $height}]
    set orient MY
  } elseif {[string match *u_config* $name]} {
    set x [expr {$width + $channel}]
    set y [expr {$slice_height - $height}]
    set orient MY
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

source $::env(PROJECT_DIR)/flow/plan.tcl

# The die is built up from the slice outline, two slices and a channel wide
# and the south band, two slices, a channel and the north band tall. Every
# edge lands on the placement grid, so the channels come out at most 12 um.
set slice [[ord::get_db] findMaster ftu_slice]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]

set width [plan_die_width $slice_width $plan_channel $plan_grid_x]
set height [expr {$plan_south_band + 2 * $slice_height + $plan_channel + $plan_north_band}]
set height [expr {floor($height / 0.27) * 0.27}]

puts [format "die %.3f x %.3f um, width over height %.3f" $width $height [expr {$width / $height}]]
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"

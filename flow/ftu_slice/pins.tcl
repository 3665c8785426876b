source $::env(PROJECT_DIR)/flow/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set slice_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# pins two tracks apart, on the M4 and M5 tracks (offset 0.012, pitch 0.048)
set pin_step 0.096
proc on_track {value} {
  expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}
}

proc bus_bits {port first count} {
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

# The slice's M5 supply straps come in pairs from 0.3 to 0.612 um past each
# multiple of their pitch, and the top's every 10.8 um with the same offset
# end at the slice's edges. In the mirrored east column the top's pairs fall
# elsewhere on the slice, at the die width less those offsets. A pin on a
# track beside a pair is reached only by an M4 jog at the edge, which breaks
# the end-of-line rules, so pins keep 0.15 um clear of every pair and a row
# grows by the tracks that it skips. The top's pairs are taken every 5.4 um,
# which covers both columns' 10.8 um pitch.
set top_width [plan_die_width $slice_width $plan_channel $plan_grid_x]
set mirrored [expr {fmod($top_width - 0.612, 5.4)}]
set straps [list 0.3 5.4 $mirrored 5.4 $plan_slice_strap_offset $plan_slice_strap_pitch]
set strap_window [expr {$plan_strap_pair_width + 2 * $plan_strap_pin_clearance}]
proc beside_strap {x straps clearance window} {
  foreach {first pitch} $straps {
    set phase [expr {fmod($x - $first + $pitch + $clearance, $pitch)}]
    if {$phase < $window}  { return 1 }
  }
  return 0
}

proc place_row {names y centre step straps clearance window} {
  set x [expr {$centre - 1.3 * $step * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    set x [on_track $x]
    while {[beside_strap $x $straps $clearance $window]} {
      set x [expr {$x + 0.048}]
    }
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# Elements enter on the north edge over their lane's logic in the top band.
# Results leave on the south edge at the foot of the channel between the
# lane's boundary banks 1 and 3, the one that runs up to the lane logic.
set bank [[ord::get_db] findMaster fakeram_256x128]
set bank_width [expr {ceil(double([$bank getWidth]) / $dbu / 0.054) * 0.054}]
set result_channel [expr {3 * $bank_width + 1.5 * $plan_sram_channel + 0.054}]
set lanes [llength [get_ports in_valid*]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set inputs [concat [bus_bits in_valid $lane 1] [bus_bits in_feature [expr {6 * $lane}] 6] \
    [bus_bits in_position [expr {16 * $lane}] 16] [bus_bits in_data [expr {64 * $lane}] 64]]
  set outputs [concat [bus_bits out_valid $lane 1] [bus_bits out_keep $lane 1] \
    [bus_bits out_index [expr {32 * $lane}] 32]]
  place_row $inputs $slice_height [expr {$slice_width * (0.40 + 0.20 * $lane)}] $pin_step $straps $plan_strap_pin_clearance $strap_window
  place_row $outputs 0 [expr {$lane ? $slice_width - $result_channel : $result_channel}] $pin_step $straps $plan_strap_pin_clearance $strap_window
}

# table writes, broadcast to both lanes from the middle of the north edge
set table [concat tbl_write [bus_bits tbl_table 0 2] [bus_bits tbl_feature 0 6] \
  [bus_bits tbl_group 0 3] [bus_bits tbl_data 0 256]]
place_row $table $slice_height [expr {$slice_width / 2}] $pin_step $straps $plan_strap_pin_clearance $strap_window

# clock, reset and test pins sit on the inner (east) edge, which faces the
# channel crossing, in the corridor between the two rows of SRAMs.
set lower_row [expr {double([[[ord::get_db] findMaster fakeram_256x128] getHeight]) / $dbu}]
set upper_row [expr {double([[[ord::get_db] findMaster fakeram7_64x256] getHeight]) / $dbu}]
set corridor [expr {($lower_row + $slice_height - $upper_row) / 2}]

set chains [llength [get_ports scan_in*]]
set east [concat [bus_bits scan_in 0 $chains] test_mode scan_en rst_n clk [bus_bits scan_out 0 $chains]]
set y [expr {$corridor - $pin_step * [lsearch $east clk]}]
foreach name $east {
  place_pin -pin_name $name -layer M4 -location [list $slice_width [on_track $y]] -force_to_die_boundary
  set y [expr {$y + $pin_step}]
}

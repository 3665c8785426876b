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

proc place_row {names y centre step} {
  set x [expr {$centre - $step * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [on_track $x] $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# elements enter on the north edge and results leave on the south edge, each
# lane's bits over its own logic, which lies between its SRAMs and the middle.
set lanes [llength [get_ports in_valid*]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set inputs [concat [bus_bits in_valid $lane 1] [bus_bits in_feature [expr {6 * $lane}] 6] \
    [bus_bits in_position [expr {16 * $lane}] 16] [bus_bits in_data [expr {64 * $lane}] 64]]
  set outputs [concat [bus_bits out_valid $lane 1] [bus_bits out_keep $lane 1] \
    [bus_bits out_index [expr {64 * $lane}] 64]]
  set centre [expr {$slice_width * (0.40 + 0.20 * $lane)}]
  place_row $inputs $slice_height $centre $pin_step
  place_row $outputs 0 $centre $pin_step
}

# table writes, broadcast to both lanes from the middle of the north edge
set table [concat tbl_write [bus_bits tbl_table 0 2] [bus_bits tbl_feature 0 6] \
  [bus_bits tbl_group 0 3] [bus_bits tbl_data 0 256]]
place_row $table $slice_height [expr {$slice_width / 2}] $pin_step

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

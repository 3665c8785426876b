source $::env(PROJECT_DIR)/flow/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set slice [[ord::get_db] findMaster ftu_slice]
set slice_width [expr {double([$slice getWidth]) / $dbu}]

proc bus_bits {port first count} {
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

proc ports_like {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# a row of pins two M5 tracks apart on the north or south edge
proc place_row {names y centre} {
  set step 0.096
  set x [expr {$centre - $step * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    set x_track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x_track $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# the DMA elements of slot i go to lane i, which is lane i%2 of slice i/2, so
# each slot's pins stand above its lane in the west or east column. A lane
# lies at 0.4 or 0.6 of its slice's width, mirrored in the east column.
for {set lane 0} {$lane < 2} {incr lane} {
  set local [expr {(0.40 + 0.20 * $lane) * $slice_width}]
  set west [concat [bus_bits dma_data [expr {64 * $lane}] 64] [bus_bits dma_data [expr {64 * (4 + $lane)}] 64]]
  set east [concat [bus_bits dma_data [expr {64 * (2 + $lane)}] 64] [bus_bits dma_data [expr {64 * (6 + $lane)}] 64]]
  place_row $west $die_height $local
  place_row $east $die_height [expr {$die_width - $local}]
}

# on the north edge, the DMA handshake, lengths and AXI4-Lite west of the
# middle, clocks, resets and test pins above the vertical channel, and the
# scan ports east of it
set dma_control [concat [ports_like dma_count*] dma_valid dma_ready [ports_like dma_len_*]]
place_row $dma_control $die_height [expr {0.80 * $slice_width}]
place_row [ports_like s_axi_*] $die_height [expr {0.92 * $slice_width}]
place_row {test_clk test_mode scan_en rst_n clk axi_phase} $die_height [expr {$die_width / 2}]
set chains [llength [get_ports scan_in*]]
place_row [concat [bus_bits scan_in 0 $chains] [bus_bits scan_out 0 $chains]] $die_height \
  [expr {$die_width - 0.92 * $slice_width}]

# on the south edge, the lookup stream under the output buffer in the
# south-east and the lengths and offsets under the length queue
place_row [concat [ports_like lkp_data*] [ports_like lkp_count*] lkp_last lkp_valid lkp_ready] 0 \
  [expr {0.75 * $die_width}]
place_row [ports_like lkp_len_*] 0 [expr {0.25 * $die_width}]

# the pass-through enters on the west edge and leaves on the east edge in the
# north band, on M4 and M6 alternately, each two tracks from its neighbour.
set band_top [expr {$die_height - 0.5}]
foreach {direction x} [list pool_in 0 pool_out $die_width] {
  set y4 $band_top
  set y6 $band_top
  set bit 0
  foreach name [bus_bits $direction 0 530] {
    if {$bit % 2 == 0 || $y6 < $die_height - $plan_north_band + 0.5} {
      place_pin -pin_name $name -layer M4 -location [list $x $y4] -force_to_die_boundary
      set y4 [expr {$y4 - 0.096}]
    } else {
      place_pin -pin_name $name -layer M6 -location [list $x $y6] -force_to_die_boundary
      set y6 [expr {$y6 - 0.128}]
    }
    incr bit
  }
}

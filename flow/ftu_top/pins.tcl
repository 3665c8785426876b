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

# Supply straps come in pairs every 10.8 um, on M5 from 0.3 to 0.612 um and
# on M6 from 0.513 to 1.185 um past each multiple. A pin on a track beside a
# pair is reached only by a jog at the die edge, which breaks the
# end-of-line rules, so pins keep 0.15 um clear of the pairs.
proc beside_strap {value first last} {
  set phase [expr {fmod($value, 10.8)}]
  expr {$phase > $first - 0.15 && $phase < $last + 0.15}
}

# a row of pins two M5 tracks apart on the north or south edge, grown by the
# tracks that it skips
proc place_row {names y centre} {
  set step 0.096
  set x [expr {$centre - 1.05 * $step * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    while {[beside_strap $x 0.3 0.612]} {
      set x [expr {$x + 0.048}]
    }
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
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
place_row [concat [ports_like lkp_data*] [ports_like lkp_count*] lkp_valid lkp_ready] 0 \
  [expr {0.75 * $die_width}]
place_row [ports_like lkp_len_*] 0 [expr {0.25 * $die_width}]

# The pass-through enters on the west edge and leaves on the east edge in the
# north band, on M4 and M6 two tracks apart and clear of the M6 straps, bits
# in order from the top of the band down. The band has room for about 500
# such pins, so the rest take the M4 tracks in between.
set high [expr {$die_height - 0.5}]
set low [expr {$die_height - $plan_north_band + 0.5}]
set slots {}
for {set y [expr {0.012 + floor(($high - 0.012) / 0.048) * 0.048}]} {$y > $low} {set y [expr {$y - 0.096}]} {
  lappend slots [list $y M4]
}
for {set y [expr {0.016 + floor(($high - 0.016) / 0.064) * 0.064}]} {$y > $low} {set y [expr {$y - 0.128}]} {
  if {![beside_strap $y 0.513 1.185]} {
    lappend slots [list $y M6]
  }
}
for {set y [expr {0.012 + floor(($high - 0.060) / 0.048) * 0.048}]} {$y > $low && [llength $slots] < 530} {set y [expr {$y - 0.096}]} {
  lappend slots [list $y M4]
}
if {[llength $slots] < 530} {
  error "pass-through: [llength $slots] pin places in the north band for 530 bits"
}
set slots [lrange [lsort -real -decreasing -index 0 $slots] 0 529]

foreach {direction x} [list pool_in 0 pool_out $die_width] {
  foreach name [bus_bits $direction 0 530] slot $slots {
    lassign $slot y layer
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

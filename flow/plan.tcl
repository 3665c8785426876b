# plain channels between the slices
set plan_channel 12.0

# pass-through and input registers above the slices
set plan_north_band 30.0

# the output buffer's SRAMs stand upright below the slices, 84 um and halos
set plan_south_band 94.0

# die width over height
set plan_die_ratio 1.2

# slice starting utilization, cells, taps and macros over the core
set plan_slice_utilization 0.62

# The slice outline is a whole number of sites and M5 tracks wide and of
# rows and M4 tracks tall, so that slices and their mirror images land on
# the top's placement grid and tracks.
set plan_grid_x 0.432
set plan_grid_y 2.16

# The slice's M5 supply straps stand in pairs 81 M5 tracks apart. The rails
# between them carry most of the slice's drop, which grows with the square
# of the spacing: at 5.4 um it reached 0.93%, over the slice's 0.6% share.
set plan_slice_strap_pitch 3.888

# Pin-access channels between facing SRAMs hold the read-data logic and the
# hold buffers on address and enables. They are 300 sites (16.2 um) wide so
# that their rows, less the halos, stay over the 14 um that taps need.
set plan_sram_channel 16.2

# Die width of the top from the slice width, two slices and a channel. The
# east column is mirrored, which puts its slices' pins on the top's tracks
# only where the die width is 24 nm past a multiple of the 48 nm M5 pitch,
# with the 54 nm site 216 nm past a multiple of 432 nm.
proc plan_die_width {slice_width channel grid} {
  expr {floor((2 * $slice_width + $channel - 0.216) / $grid) * $grid + 0.216}
}

# The top's M5 straps in the bands and channels stand in pairs 75 M5 tracks
# apart, a third of the 10.8 um at which the pin placement keeps clear of
# them, so that the pin-side pairs are part of the same pattern.
set plan_band_strap_pitch 3.6

# Bumps stand 50 um apart on each rail, with the ground bumps half a pitch
# off the supply bumps in both directions, in an array centred on the die.
# Each pad is 16 um square and feeds the M9 straps of its rail under it.
set plan_bump_pitch 50.0
set plan_bump_pad 16.0

# first bump site along a die edge of the given length, the array holding
# two sites (one of each rail) for every whole pitch
proc plan_bump_first {length pitch} {
  set sites [expr {2 * int(floor($length / $pitch))}]
  expr {($length - ($sites - 1) * $pitch / 2.0) / 2.0}
}

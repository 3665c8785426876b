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
set plan_slice_strap_offset 0.3

# A pair is the VDD strap, a gap and the VSS strap (0.12, 0.072, 0.12 um).
# It keeps 0.2 um from the side edges of every SRAM, where the SRAM's M4
# supply bars end: a via that lands on the last nanometres of a bar leaves an
# M4 notch under the spacing rule (M4.S.2). It also keeps 0.15 um from every
# M5 pin, which would otherwise need an M4 jog at the edge. Such a pair moves
# by whole M5 tracks to the nearer side that is clear.
set plan_strap_pair_width 0.312
set plan_strap_edge_clearance 0.2
set plan_strap_pin_clearance 0.15

# pair positions, given the x ranges {low high} that no pair may overlap
proc plan_slice_straps {width blocked offset pitch pair} {
  set pitch [expr {round($pitch * 1000)}]
  set pair [expr {round($pair * 1000)}]
  set limit [expr {round($width * 1000) - $pair}]
  set straps {}
  for {set x [expr {round($offset * 1000)}]} {$x <= $limit} {incr x $pitch} {
    set placed {}
    for {set step 0} {$step * 48 < $pitch / 2 && $placed eq {}} {incr step} {
      foreach candidate [list [expr {$x - $step * 48}] [expr {$x + $step * 48}]] {
        if {$candidate < 0 || $candidate > $limit} continue
        set clear 1
        foreach range $blocked {
          lassign $range low high
          if {$candidate < round($high * 1000) && $candidate + $pair > round($low * 1000)} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set placed $candidate
          break
        }
      }
    }
    if {$placed eq {}} {
      error "no clear place for the M5 strap pair at [expr {$x / 1000.0}] um"
    }
    lappend straps [expr {$placed / 1000.0}]
  }
  return $straps
}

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

# Both rails share one bump array on a 50 um pitch, centred on the die, with
# supply and ground bumps alternating in both directions, so that no two
# bumps stand closer than the pitch. The corner site nearest the origin is a
# supply bump. Each pad is 16 um square and feeds the M9 straps of its rail
# under it.
set plan_bump_pitch 50.0
set plan_bump_pad 16.0

# first bump site along a die edge of the given length, the array holding one
# site for every whole pitch
proc plan_bump_first {length pitch} {
  set sites [expr {int(floor($length / $pitch))}]
  expr {($length - ($sites - 1) * $pitch) / 2.0}
}

source $::env(PROJECT_DIR)/flow/plan.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# The grid generator trims core straps at routing blockages. These shape the
# straps in the bands, and the hook after the grid removes them again.
set ::pdn_keepouts {}
proc pdn_keepout {layer x0 y0 x1 y1} {
  global block tech dbu
  if {$x1 <= $x0 || $y1 <= $y0} {
    return
  }
  lappend ::pdn_keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# keepouts over a span, except where a pin-side pair stands
# The pin placement keeps clear of one M5 pair and one M6 pair every 10.8 um,
# M5 from 0.24 to 0.552 um and M6 from 0.369 to 1.041 um past each multiple.
# $(1) layer, $(2) x or y, $(3) span along it, $(4) the other span
proc pdn_keepout_between_pairs {layer axis from to across} {
  set first [expr {$layer eq "M5" ? 0.24 : 0.369}]
  set last [expr {$layer eq "M5" ? 0.552 : 1.041}]
  set margin 0.2
  for {set base [expr {floor($from / 10.8) * 10.8 - 10.8}]} {$base < $to} {set base [expr {$base + 10.8}]} {
    set low [expr {max($from, $base + $last + $margin)}]
    set high [expr {min($to, $base + 10.8 + $first - $margin)}]
    if {$axis eq "x"} {
      pdn_keepout $layer $low [lindex $across 0] $high [lindex $across 1]
    } else {
      pdn_keepout $layer [lindex $across 0] $low [lindex $across 1] $high
    }
  }
}

# slices
# Core M5 straps stop at the slice outlines, since the slices' M5 obstruction
# leaves their top rows open and straps reaching into them are dropped whole.
set north_band 0.0
set slice_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ftu_slice"} continue
  set box [$inst getBBox]
  pdn_keepout M5 [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  set north_band [expr {max($north_band, [$box yMax] / double($dbu))}]
  set slice_height [expr {[$box getDY] / double($dbu)}]
}

# north band
# The pass-through's 530 wires take its M4 and M6 tracks, so only the
# pin-side M6 pairs cross it.
pdn_keepout_between_pairs M6 y $north_band $die_height [list 0.0 $die_width]

# pin rows on the north and south edges
# M5 straps other than the pin-side pairs end 2 um short of the edge under a
# row of M5 pins, so that each pin is reached on its own track.
set pin_rows {north {} south {}}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} continue
      set side [expr {[$box yMin] > [[$block getDieArea] yMax] / 2 ? "north" : "south"}]
      dict lappend pin_rows $side [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
foreach side {north south} {
  set across [expr {$side eq "north" ? [list [expr {$die_height - 2.0}] $die_height] : {0.0 2.0}}]
  set xs [lsort -real [dict get $pin_rows $side]]
  if {[llength $xs] == 0} continue
  set start [lindex $xs 0]
  set last $start
  foreach x [concat [lrange $xs 1 end] Inf] {
    if {$x - $last > 2.0} {
      pdn_keepout_between_pairs M5 x [expr {$start - 1.0}] [expr {$last + 1.0}] $across
      set start $x
    }
    set last $x
  }
}

# SRAM pin edges
# An M5 strap over an SRAM's pin edge puts the via on its supply bar within
# the M4 spacing of the pins (M4.S.2), so straps keep off that edge.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match fakeram* [$master getName]]} continue
  set box [$inst getBBox]
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend pins_x [$pin xMin] [$pin xMax]
  }
  set low [expr {[tcl::mathfunc::min {*}$pins_x] / double($dbu) - 0.3}]
  set high [expr {[tcl::mathfunc::max {*}$pins_x] / double($dbu) + 0.3}]
  pdn_keepout M5 $low [expr {[$box yMin] / double($dbu)}] $high [expr {[$box yMax] / double($dbu)}]
}

# core grid
# Rails on M1 and M2 join M5 straps in the bands and channels, which join M6
# straps every 5.4 um. M7 and M8 spread the current, and M9 takes it from the
# bumps. M8 pairs stand 6.48 um apart, so that a pair straddles the middle of
# every slice row, where the slices' current rises to M8.
set m8_offset [expr {fmod($north_band - $slice_height / 2.0 + 1.62, 6.48)}]
set m9_offset [expr {fmod([plan_bump_first $die_width $plan_bump_pitch] - 1.0, 6.0)}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $plan_band_strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.0 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.24 -pitch 6.48 -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias between these straps are spaced by hand, because the stock pitch of
# the via arrays breaks the kit's via spacing on V6 and V8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices
# The top's M6 straps land on every slice M5 strap that they cross. A pair of
# 0.544 um straps straddles the middle of each slice, and 0.288 um pairs
# stand every 5.184 um on either side of it. The core's M7 straps cross them.
set middle [expr {$slice_height / 2.0}]
set pairs [expr {fmod($middle + 5.184 / 2.0 - 0.18, 5.184)}]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ftu_slice
add_pdn_stripe -grid slices -layer M6 -width 0.544 -spacing 0.072 -pitch $slice_height \
  -offset [expr {$middle - 0.308}] -starts_with POWER -number_of_straps 1
add_pdn_stripe -grid slices -layer M6 -width 0.288 -spacing 0.072 -pitch 5.184 -offset $pairs -starts_with POWER
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# the SRAMs' M4 supply bars join the M5 straps that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}

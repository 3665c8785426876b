source $::env(PROJECT_DIR)/flow/plan.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# x ranges that no strap pair may overlap: the side edges of the placed
# SRAMs, and the M5 pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach edge [list [$box xMin] [$box xMax]] {
    set edge [expr {double($edge) / $dbu}]
    lappend blocked [list [expr {$edge - $plan_strap_edge_clearance}] [expr {$edge + $plan_strap_edge_clearance}]]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} continue
      lappend blocked [list [expr {double([$box xMin]) / $dbu - $plan_strap_pin_clearance}] \
        [expr {double([$box xMax]) / $dbu + $plan_strap_pin_clearance}]]
    }
  }
}
set straps [plan_slice_straps $slice_width $blocked $plan_slice_strap_offset $plan_slice_strap_pitch \
  $plan_strap_pair_width]

# Rails on M1 and M2, and M5 straps that are also the slice's supply pins,
# since the slice routes no higher. The top lands its M6 grid on them. Each
# pair is a stripe of its own, because some stand off the regular pitch.
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach x $straps {
  add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch $plan_slice_strap_pitch \
    -offset $x -number_of_straps 1
}
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# the SRAMs' M4 supply bars join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x128} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and a mesh up to M9, whose straps take the bumps. M9
# has one VDD and one VSS strap every 50 um, under bumps 50 um apart on each
# rail. M5 straps reach only the bands and channels, since the slices block M5.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 25.0 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 50.0 -offset 12.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias between these straps are spaced by hand, because the stock pitch of
# the via arrays breaks the kit's via spacing on V6 and V8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# the slices' M5 supply straps meet the M6 straps that cross them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ftu_slice
add_pdn_connect -grid slices -layers {M5 M6}

# the SRAMs' M4 supply bars join the M5 straps that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}

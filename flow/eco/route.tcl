set eco_input eco_2_repair.odb
source $::env(PROJECT_DIR)/flow/eco/load.tcl
set_propagated_clock [all_clocks]

# The router keeps the wires that are left and lays those that the edits
# took out. Antenna repair then routes again until no violation is left.
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
puts "eco: [violation_count $drc_report] router violations, $rounds rounds of antenna repair"

write_db $::env(RESULTS_DIR)/5_2_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc

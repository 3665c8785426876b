foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# SLVT share of the instances, against the specification's 28%
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  incr total
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts [format "SLVT instances %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1

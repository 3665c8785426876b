foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the view holds the level's own clock latency, not the latency ahead of it
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(ABSTRACT_VIEW)
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}

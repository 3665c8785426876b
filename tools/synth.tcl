set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# slow corner and every Vt, macros last since the first library sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# no DFFHQx4 or other flop without a scan twin, and no inferred latches or gates
set_dont_use $::env(SYNTH_DONT_USE)

# registers keep their names and stored polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT costs as if 40% larger, which keeps it near a tenth of the cells and
# leaves room under the specification's limit for repair in the layout
set_layout_estimate -figures {leak_price 0.4}

# hardened levels below stay instances, timed by their own views
foreach block $::env(SYNTH_BLOCKS) {
  read_rtl -blackbox $block
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v

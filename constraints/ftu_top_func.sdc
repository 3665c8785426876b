source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 740.7 [get_ports clk]

# AXI clock gate
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if {[string match *u_axi_clock_gate* [get_full_name $gate]]} {
    set axi_gate $gate
  }
}

# the AXI clock gate passes every second clk pulse, chosen by axi_phase, so
# axi_clk rises with clk and has twice its period.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $axi_gate -filter "direction == output"]

# the phase counter is held at zero by test_clk while test_mode is low, so
# its two flops stay clocked in this mode too.
create_clock -name test_clk -period 1000 [get_ports test_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test_mode low selects the functional clock and enables the SRAMs
set_case_analysis 0 [get_ports test_mode]
# scan_en low makes every scan flop take its D input
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only. At SS and FF their delays are scaled as
# the kit's own cells scale from TT (median 1.39 and 0.755, from
# scripts/sram_derate.py), with 10% either side, and never less than 10%
# either side of the typical view. A session that holds both corners, as in
# the flow, takes the early bound of FF and the late bound of SS.
set sram_corner both
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set sram_corner $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(TIMING_ROLE)]} {
  set sram_corner $::env(TIMING_ROLE)
}
set sram_early [dict get {slow 0.90 typical 0.90 fast 0.68 both 0.68} $sram_corner]
set sram_late [dict get {slow 1.53 typical 1.10 fast 1.10 both 1.53} $sram_corner]
set_timing_derate -early -cell_delay $sram_early [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay $sram_late [get_lib_cells */fakeram*]

# The pins' setup and hold constraints scale by the corner's late factor,
# the pessimistic side for both checks. A session with both corners holds
# hold to the fast corner's factor.
set sram_hold [dict get {slow 1.53 typical 1.10 fast 1.10 both 1.10} $sram_corner]
set_timing_derate -late -cell_check $sram_late [get_lib_cells */fakeram*]
set_timing_derate -early -cell_check $sram_hold [get_lib_cells */fakeram*]

# DMA stream
set core [at_mean_arrival clk]
set dma_inputs [get_ports dma_* -filter "direction == input"]
set_input_delay {*}$core -max 300 $dma_inputs
set_input_delay {*}$core -min 0 $dma_inputs
set_output_delay {*}$core -max 300 [get_ports dma_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports dma_* -filter "direction == output"]

# lookup stream
set_input_delay {*}$core -max 330 [get_ports lkp_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports lkp_* -filter "direction == input"]
set_output_delay {*}$core -max 330 [get_ports lkp_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports lkp_* -filter "direction == output"]

# pass-through
set_input_delay {*}$core -max 260 [get_ports pool_in*]
set_input_delay {*}$core -min 0 [get_ports pool_in*]
set_output_delay {*}$core -max 260 [get_ports pool_out*]
set_output_delay {*}$core -min 0 [get_ports pool_out*]

# AXI4-Lite, on the divided clock that the master shares
set axi [at_mean_arrival axi_clk]
set_input_delay {*}$axi -max 740 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$axi -min 0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$axi -max 740 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$axi -min 0 [get_ports s_axi_* -filter "direction == output"]

# reset, AXI phase and test pins, half the period
set others [get_ports {rst_n axi_phase test_mode scan_en scan_in*}]
set_input_delay {*}$core -max 370 $others
set_input_delay {*}$core -min 0 $others
set_output_delay {*}$core -max 370 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# table writes
set table_data [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == ftu_slice"] -filter "name =~ tbl_data*"]

# the table loader holds tbl_data stable from one cycle before tbl_write
# until two cycles after, and each slice checks that by an assertion, so
# paths into the slices' tbl_data pins take two cycles.
set_multicycle_path -setup 2 -to $table_data
set_multicycle_path -hold 1 -to $table_data

# scan paths
# With scan_en held low every scan flop takes D, so nothing on scan_in is
# captured, and scan_out only repeats a chain's last flop, which is read in
# shift mode alone. Setup is not checked on these ports here, hold still is.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

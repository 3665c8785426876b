source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test_mode low lets the SRAMs run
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

# port budgets
# the top registers every slice port in a transport flop beside the slice,
# so each side holds one flop and a wire of up to half the slice, and the
# period is split evenly between the two
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 370 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 370 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# table writes
# tbl_data reaches the SRAM write data unregistered. The top holds it stable
# from one cycle before tbl_write until two cycles after, and an assertion in
# the slice checks that, so these paths take two cycles.
set write_data [get_pins -hierarchical */wd_in*]
set_multicycle_path -setup 2 -from [get_ports tbl_data*] -to $write_data
set_multicycle_path -hold 1 -from [get_ports tbl_data*] -to $write_data

# scan paths
# With scan_en low every scan flop takes D, so nothing on scan_in is
# captured, and scan_out only repeats a chain's last flop, which is read in
# shift mode alone. Setup is not checked on these ports here, hold still is.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

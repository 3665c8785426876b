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

# on-chip variation, wider on the typical-only SRAM views
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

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

source /opt/signoff/sdc.tcl

# clock
# the top drives clk with one shift phase, a 500 ps pulse every 4 ns
create_clock -name clk -period 4000 -waveform {0 500} [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test_mode high holds the SRAMs idle
set_case_analysis 1 [get_ports test_mode]
# scan_en high makes every scan flop take its SI input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation, wider on the typical-only SRAM views
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port budgets, a quarter of the period as at the top
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 1000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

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

# port budgets, a quarter of the period as at the top
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 1000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

source /opt/signoff/sdc.tcl

# clocks
create_clock -name test_clk -period 1000 [get_ports test_clk]

# phase gates
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if {[regexp {g_phase\[(\d)\]} [get_full_name $gate] -> phase]} {
    set phase_gate($phase) [get_pins -of_objects $gate -filter "direction == output"]
  }
}

# shift_clk0 is the gate's pass of the first test_clk pulse in every four
create_generated_clock -name shift_clk0 -source [get_ports test_clk] -edges {1 2 9} $phase_gate(0)
# shift_clk1 passes the second pulse, 1 ns later
create_generated_clock -name shift_clk1 -source [get_ports test_clk] -edges {3 4 11} $phase_gate(1)
# shift_clk2 passes the third pulse, 2 ns later
create_generated_clock -name shift_clk2 -source [get_ports test_clk] -edges {5 6 13} $phase_gate(2)
# shift_clk3 passes the fourth pulse, 3 ns later
create_generated_clock -name shift_clk3 -source [get_ports test_clk] -edges {7 8 15} $phase_gate(3)

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test_mode high selects the test clocks and holds the SRAMs idle
set_case_analysis 1 [get_ports test_mode]
# scan_en high makes every scan flop take its SI input and selects the staggered phases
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

# port budgets
# Each port is timed against the shift phase of the registers behind it, a
# quarter of that phase's period each way. A port that reaches no register
# yet (a chain not stitched) takes phase 0.
for {set phase 0} {$phase < 4} {incr phase} {
  set outside($phase) [at_mean_arrival shift_clk$phase]
}

# the phase that clocks the register or block of a pin, 0 if none
proc phase_of_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} { return "" }
  foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $clock_pin name] ni {CLK clk}} continue
    foreach clock [get_property $clock_pin clocks] {
      if {[regexp {shift_clk(\d)} [get_name $clock] -> phase]} { return $phase }
    }
  }
  return ""
}

# Every port's phase is found before any delay is set, since each delay set
# would have the clocks traced again for the next port.
set inputs {}
foreach port [get_ports * -filter "direction == input"] {
  if {[get_name $port] eq "test_clk"} continue
  set phase 0
  foreach pin [lrange [get_fanout -from $port -endpoints_only -flat] 0 3] {
    set found [phase_of_pin $pin]
    if {$found ne ""} { set phase $found; break }
  }
  dict lappend inputs $phase $port
}
set outputs {}
foreach port [get_ports * -filter "direction == output"] {
  set phase 0
  foreach pin [lrange [get_fanin -to $port -startpoints_only -flat] 0 3] {
    set found [phase_of_pin $pin]
    if {$found ne ""} { set phase $found; break }
  }
  dict lappend outputs $phase $port
}

dict for {phase ports} $inputs {
  set_input_delay {*}$outside($phase) -max 1000 $ports
  set_input_delay {*}$outside($phase) -min 0 $ports
}
dict for {phase ports} $outputs {
  set_output_delay {*}$outside($phase) -max 1000 $ports
  set_output_delay {*}$outside($phase) -min 0 $ports
}

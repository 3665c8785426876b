# Useful skew on the last misses of port paths. Port budgets count from the
# mean clock arrival, and a register that the release placed on an early
# leaf gives its new input cone that much less of the period. Each register
# that still misses setup at the end of a path from an input port, and whose
# own output paths hold more than 50 ps of setup, gets one buffer between its
# leaf net and its clock pin, placed beside the pin. Sign-off holds port
# registers within 30 ps of the mean arrival, so a register takes one buffer
# at most. The new nets are routed by the incremental global route and the
# router, and the route check runs again.
source $::env(PROJECT_DIR)/flow/eco/common.tcl
set block [ord::get_db_block]
set skew_cell BUFx2_ASAP7_75t_R
set registers {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  if {![get_property [get_property $path_end startpoint] is_port]} continue
  set cell [get_cells -of_objects [get_property $path_end endpoint]]
  set name [get_full_name $cell]
  if {[dict exists $registers $name] || [string match skew_* $name]} continue
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq ""} continue
  set output_slack 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set output_slack [expr {min($output_slack, [get_property $pin slack_max])}]
  }
  if {$output_slack <= 50.0} continue
  dict set registers $name $clock_pin
  puts [format "eco: %s misses setup by %.1f ps, its outputs hold %.1f ps, its clock takes a buffer" \
    $name [expr {-[get_property $path_end slack]}] $output_slack]
}

# Every input port that switches must meet a buffer before any logic. Where
# an edit left logic on a port's own net beside the cell that buffers the
# port (a buffer or a hold delay cell), that logic moves to the buffer's
# output.
set port_loads {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL"} continue
  set copy ""
  set logic {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      if {$copy eq ""} {
        set copy [[$inst findITerm Y] getNet]
        set buffer [$inst getName]
      }
    } else {
      lappend logic $iterm
    }
  }
  if {$copy ne "" && $copy ne "NULL" && [llength $logic]} {
    dict set port_loads [$bterm getName] [list $copy $buffer $logic]
  }
}

if {[dict size $registers] || [dict size $port_loads]} {
  set snapshot [net_snapshot]
  set masters [master_snapshot]
  global_route -start_incremental
  dict for {port entry} $port_loads {
    lassign $entry copy buffer logic
    foreach iterm $logic {
      $iterm disconnect
      $iterm connect $copy
    }
    puts "eco: [llength $logic] loads of the port $port moved behind its buffer $buffer"
  }
  set index 0
  dict for {name clock_pin} $registers {
    set inst [$block findInst $name]
    lassign [center $inst] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin -buffer_name skew_buffer_$index \
      -net_name skew_clock_$index -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
  }
  place_cells [changed_cells $masters]
  destroy_changed_wires $snapshot
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_skew_route.rpt -verbose 0
  source $::env(PROJECT_DIR)/flow/route_check.tcl
}
puts "eco: [dict size $registers] registers clocked later by one buffer, [dict size $port_loads] ports buffered again"

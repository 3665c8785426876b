# The final stage's edits on the routed top, before its hold repair.
#
# Every input port that switches must meet a buffer before any logic. Where
# an edit left logic on a port's own net beside the cell that buffers the
# port (a buffer or a hold delay cell), that logic moves to the buffer's
# output.
#
# A register that still misses setup at the end of a path from an input port
# takes the port's signal through a copy of its cone for each value of the
# signal (flow/eco/shannon.tcl); a second and third pass take its next port.
# The repair stage has expanded the registers that it found short; this pass
# takes only those that still miss in the flow's own timing, since the copy's
# gate on every other path into the register costs those paths.
#
# The new cells are legalized with every other cell held, and the changed
# nets are routed by the incremental global route and the router; the route
# check runs again.
source $::env(PROJECT_DIR)/flow/eco/common.tcl
source $::env(PROJECT_DIR)/flow/eco/shannon.tcl
set block [ord::get_db_block]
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

set shannon_margin 0.0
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
set shannon_cells {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set new [shannon_late_ports $shannon_margin 4]
  lappend shannon_cells {*}$new
  if {![llength $new]} break
}
if {[dict size $port_loads] || [llength $shannon_cells]} {
  place_cells [changed_cells $masters]
  destroy_changed_wires $snapshot
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_ports_route.rpt -verbose 0
  source $::env(PROJECT_DIR)/flow/route_check.tcl
} else {
  global_route -end_incremental
}
puts "eco: [dict size $port_loads] ports buffered again, [llength $shannon_cells] cells added by Shannon expansion"

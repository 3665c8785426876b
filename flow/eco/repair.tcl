set eco_input eco_1_edit.odb
source $::env(PROJECT_DIR)/flow/eco/load.tcl
set block [ord::get_db_block]

# every mode at both corners, on the global routes
set ::mode_wires {estimate_parasitics -global_routing}
source $::env(PROJECT_DIR)/flow/modes.tcl
report_modes eco_before_repair

# The repair works only on the nets that the edit changed, the new cells
# and the cells on those nets. Everything else is dont_touch, since on the
# global routes the release's paths read worse than on its extracted wires,
# and repair across the whole top resized and buffered paths that the ECO
# never touched.
set free_nets [read_names $::env(RESULTS_DIR)/eco_1_edit.nets]
set free_cells [read_names $::env(RESULTS_DIR)/eco_1_edit.cells]
foreach name [dict keys $free_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    dict set free_cells [[$iterm getInst] getName] 1
  }
}
set held [hold_all_but $free_cells $free_nets]
puts "eco: $held cells and nets held during repair"

# slew, capacitance, setup and hold, then the new and resized cells are
# legalized with every other cell held and their nets routed again
set nets_before [net_snapshot]
set masters_before [master_snapshot]
global_route -start_incremental
repair_design_helper
source $::env(HOLD_REPAIR_TCL)
source $::env(ECO_REPAIR_TCL)
repair_timing_helper
place_cells [changed_cells $masters_before]
set changed_nets [destroy_changed_wires $nets_before]
global_route -end_incremental
puts "eco: repair changed [llength $changed_nets] nets"

# Rounds of moves on the paths that still miss, each legalized, routed
# globally and repaired again. The release's registers whose next state the
# patch changed may move at the ends of such paths, and a register that
# moves hangs on the nearest leaf of its own clock tree.
set movable [dict merge [read_names $::env(RESULTS_DIR)/eco_1_edit.cells] [changed_cells $masters_before]]
set endpoints {}
foreach name [dict keys $free_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] isSequential] && ![dict exists $movable [$inst getName]]} {
      dict set endpoints [$inst getName] 1
    }
  }
}
puts "eco: [dict size $endpoints] changed registers may move at the ends of late paths"
set movable [dict merge $movable $endpoints]

# Changed registers that end paths from input ports through two gates or
# more, with less setup slack than the margin by which the flow's timing has
# read such paths above sign-off's, take their port's signal through a copy
# of their cone for each of its values (flow/eco/shannon.tcl). A second and
# third pass take a register's next port, such as dma_len_length after
# dma_len_valid.
source $::env(PROJECT_DIR)/flow/eco/shannon.tcl
set shannon_margin 15.0
set ::shannon_registers {}
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -global_routing
  set nets_pass [net_snapshot]
  set masters_pass [master_snapshot]
  global_route -start_incremental
  set new [shannon_late_ports $shannon_margin 8 $endpoints]
  if {[llength $new]} {
    place_cells [changed_cells $masters_pass]
    set movable [dict merge $movable [changed_cells $masters_pass]]
  }
  lappend changed_nets {*}[destroy_changed_wires $nets_pass]
  global_route -end_incremental
  puts "eco: Shannon pass $pass added [llength $new] cells"
  if {![llength $new]} break
}

set ::moved_registers {}
for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -global_routing
  set nets_round [net_snapshot]
  set masters_round [master_snapshot]
  global_route -start_incremental
  set moved [straighten_late_paths $movable $endpoints]
  if {$moved} {
    place_cells $movable
    rehang_clocks [dict keys $::moved_registers]
    repair_timing_helper
    place_cells [changed_cells $masters_round]
    set movable [dict merge $movable [changed_cells $masters_round]]
  }
  lappend changed_nets {*}[destroy_changed_wires $nets_round]
  global_route -end_incremental
  puts "eco: round $round moved $moved cells on late paths"
  if {!$moved} break
}

release_all
estimate_parasitics -global_routing
report_modes eco_repair
report_clock_tree eco_repair
write_db $::env(RESULTS_DIR)/eco_2_repair.odb

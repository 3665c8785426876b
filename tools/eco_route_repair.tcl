source $::env(ECO_REPAIR_TCL)
source [file dirname [info script]]/route_repair.tcl

# The repair sizes and buffers logic but keeps every register's flavour, and
# the ECO's last setup misses at the slow corner end on registers that are
# still LVT or RVT: port paths from dma_valid into the distributor, whose
# leaf is clocked before the port's reference register. Each register at the
# end of a path that reads less than 10 ps after the repair
# takes the SLVT flavour of its cell, and so does every other cell of the
# worst path into it. Flavours share footprint and pins, so no cell moves and
# no wire changes. The margin covers flat timing across both levels, which
# read these paths 0.1 ps below the flow's final report (run O4), and leaves
# sign-off's own extraction room on either side.
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  return $twin
}

set margin 10.0
set block [ord::get_db_block]
set swapped {}
foreach scene [get_scenes] {
  foreach path_end [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $swapped $name]} continue
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set twin [slvt_twin $master]
      if {$twin eq ""} continue
      puts [format "eco: %s %s -> %s, setup %.1f ps in %s" $name $master $twin \
        [get_property $path_end slack] [get_name $scene]]
      replace_cell [get_cells $name] $twin
      dict set swapped $name $twin
    }
  }
}
puts "eco: [dict size $swapped] cells to SLVT on paths under $margin ps"
report_modes eco_vt

# A faster register also reaches its neighbour in the scan chain sooner, and
# the swap took shift hold at the fast corner from 14.0 to 7.5 ps. Hold is
# repaired again to the route stage's margin, with setup held at what the
# swap left, and the router's checker reports on the new wires.
source $::env(PROJECT_DIR)/flow/eco/ports.tcl
if {[dict size $swapped] + [dict size $port_loads] + [llength $shannon_cells] && [worst_slack min] < $hold_margin} {
  repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -hold_args -hold_missed_only \
    -extract_args $rules
  detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt
  extract_parasitics {*}$rules -for_timing
  report_modes eco_vt_hold
}

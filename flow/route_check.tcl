# The router's count at the end of detailed routing leaves out some of the
# kit's end-of-line rules on M4, which the full check finds (a keep-out
# between two signal nets of the slice, seen at sign-off). Every net named by
# a violation loses its wires and is routed again, for up to three rounds,
# and the stage fails on any violation left after them.
set check_report $::env(REPORTS_DIR)/route_check.rpt
set block [ord::get_db_block]
for {set round 1} {1} {incr round} {
  drt::check_drc -output_file $check_report
  set count 0
  set nets {}
  set file [open $check_report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    } elseif {![regexp {^\s*bbox = } $line] && [string trim $line] ne ""} {
      close $file
      error "route check: cannot read '$line' in $check_report"
    }
  }
  close $file
  puts "route check: $count violations in round $round"
  if {$count == 0} break
  if {$round > 3} {
    error "route check: $count violations left after three rounds"
  }

  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/route_check_route.rpt -verbose 0
}

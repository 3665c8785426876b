proc give_up {message} {
  puts "ERROR handoff-check-netlist: $message"
  exit 2
}

set failures 0
proc fail {message} {
  global failures
  if {[incr failures] <= 20} {
    puts "FAIL $message"
  }
}

foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLIST)] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Every leaf instance must be a library cell: a module that the netlist
# lacks would otherwise stand as an empty box.
set leaves 0
set blocks {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    dict incr blocks [get_property $inst ref_name]
    continue
  }
  incr leaves
  if {[get_property $inst liberty_cell] eq ""} {
    fail "[get_full_name $inst] ([get_property $inst ref_name]) is no library cell"
  }
}
set found {}
foreach {cell count} $::env(CHECK_CELLS) {
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $cell"]
  if {[llength $instances] != $count} {
    fail "$::env(CHECK_TOP) holds [llength $instances] instances of $cell, expected $count"
  }
}
puts "$::env(CHECK_TOP): $leaves leaf instances, hierarchical [expr {[dict size $blocks] ? $blocks : "none"}]"

# parasitics, each file for its own instance or for the top, and every
# driven net annotated
foreach {path spef} $::env(CHECK_SPEF) {
  if {![file readable $spef]} {
    give_up "cannot read $spef"
  }
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
# A driver whose net has no load has no wire, so no parasitics either.
if {[llength $::env(CHECK_SPEF)]} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    give_up "the annotation report gives no count of unannotated drivers"
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up "the annotation report gives no count of partially unannotated drivers"
  }
  set unloaded 0
  set missing {}
  set listed [lrange [split [regsub {Found \d+ partially.*} $annotation ""] \n] 1 end]
  foreach name [string trim [join $listed " "]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      incr unloaded
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength [get_ports -quiet -of_objects $net]] == 0 && [llength $loads] == 0} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  if {$unloaded + [llength $missing] != $unannotated} {
    give_up "read [expr {$unloaded + [llength $missing]}] of $unannotated unannotated drivers from the report"
  }
  puts "parasitics: $unannotated drivers without, $unloaded of them with no load, $partial partly annotated"
  if {[llength $missing] || $partial} {
    fail "[llength $missing] loaded drivers without parasitics (such as [lindex $missing 0]) and $partial partly annotated"
  }
}

if {$failures} {
  puts "handoff-check-netlist $::env(CHECK_TOP): $failures failures"
  exit 1
}
puts "handoff-check-netlist $::env(CHECK_TOP): passed"

proc give_up {message} {
  puts "ERROR handoff-check-sdc: $message"
  exit 2
}

set failures 0
proc fail {message} {
  global failures
  if {[incr failures] <= 20} {
    puts "FAIL $message"
  }
}

set sdc $::env(CHECK_SDC)
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $sdc $::env(CHECK_SOURCE)] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
set stream [open $sdc]
set text [read $stream]
close $stream

# The file must stand alone: no helper sourced, no path of this machine,
# and its units stated.
foreach line [split $text \n] {
  if {[regexp {^\s*(source|include)\s} $line]} {
    fail "[file tail $sdc] sources another file: $line"
  }
  if {[regexp {(^|[\s"\{])/(opt|work|var|tmp|home|root|usr)/} $line]} {
    fail "[file tail $sdc] names a path of this machine: [string range $line 0 100]"
  }
}
set time_unit none
set load_unit none
if {![regexp -line {^set_units -time (\S+) -capacitance (\S+)$} $text -> time_unit load_unit]} {
  fail "[file tail $sdc] states no units"
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

sta::redirect_string_begin
set code [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
if {$code} {
  fail "reading [file tail $sdc] stopped: $result"
}
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "reading [file tail $sdc]: $line"
  }
}

# the same clocks as the committed constraints of the mode
set stream [open $::env(CHECK_SOURCE)]
set source_text [read $stream]
close $stream
set expected [regexp -all -inline -line {create_(?:generated_)?clock\s+-name\s+(\S+)} $source_text]
set expected [lsort [lmap {match name} $expected { set name }]]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clocks ne $expected} {
  fail "[file tail $sdc] defines the clocks $clocks, the committed constraints $expected"
}

# every port but the clock inputs carries an input or output delay
set delayed {}
foreach {match port} [regexp -all -inline -line {^set_(?:input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $text] {
  dict set delayed $port 1
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set open_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $delayed $name] && ![dict exists $clock_ports $name]} {
    lappend open_ports $name
  }
}
if {[llength $open_ports]} {
  fail "[llength $open_ports] ports have no delay in [file tail $sdc], such as [lindex $open_ports 0]"
}

puts "[file tail $sdc]: clocks $clocks, [dict size $delayed] ports with delays, units $time_unit and $load_unit"
if {$failures} {
  puts "handoff-check-sdc [file tail $sdc]: $failures failures"
  exit 1
}
puts "handoff-check-sdc [file tail $sdc]: passed"

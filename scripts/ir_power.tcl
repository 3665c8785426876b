# layout, views, constraints and parasitics
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)

# supply of the corner, from its first cell library
set lib_file [lindex $::env(IR_LIBS) 0]
set stream [open $lib_file rb]
if {[string match *.gz $lib_file]} {
  zlib push gunzip $stream
}
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*"?([0-9.]+)} $text -> volts]} {
  puts "ERROR no nom_voltage in $lib_file"
  exit 2
}

# Densities are given per ns. The command takes them per library time unit.
set per_ns [expr {1e9 * [sta::time_ui_sta 1.0]}]

# activity
# Every net takes the activity that the simulation gave it, clock nets too,
# so that gated and stopped clocks count. It goes on the net's driver, a
# cell's output or an input port. The command refuses activity on a clock's
# source port, which keeps its constraint's clock.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set annotated 0
set clock_nets 0
set missing {}
set activity_source ""
set stream [open $::env(IR_ACTIVITY)]
while {[gets $stream line] >= 0} {
  if {$activity_source eq "" && [string match "# *" $line]} {
    set activity_source [string range $line 2 end]
  }
  lassign [split $line] row name density duty
  if {$row ne "net"} {
    continue
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    lappend missing $name
    continue
  }
  set density [expr {$density * $per_ns}]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver ne ""} {
    if {[llength [get_property [lindex $driver 0] clocks]] > 0} {
      incr clock_nets
    }
    set_power_activity -pins $driver -density $density -duty $duty
    incr annotated
    continue
  }
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {$port ne "" && [get_full_name $port] ni $clock_ports} {
    set_power_activity -input_ports $port -density $density -duty $duty
    incr annotated
  }
}
close $stream
puts "annotated $annotated nets from $::env(IR_ACTIVITY), $clock_nets of them clock nets"
if {[llength $missing] > 0} {
  puts "ERROR [llength $missing] nets of the simulation are not in the layout, such as [lindex $missing 0]"
  exit 2
}

# A simulation of another netlist, or of only part of this one, leaves
# many nets to the command's default activity.
set nets [llength [get_nets *]]
set share [expr {100.0 * $annotated / max(1, $nets)}]
puts [format "activity of %d of %d nets (%.1f%%) from the simulation" $annotated $nets $share]
if {$share < $::env(IR_MIN_ANNOTATED_PCT)} {
  puts "ERROR only [format %.1f $share]% of the nets have simulated activity, under $::env(IR_MIN_ANNOTATED_PCT)%"
  exit 2
}

report_power

# power of each instance
set scene [sta::cmd_scene]
set stream [open $::env(IR_POWER) w]
puts $stream "volts $volts"
puts $stream "activity $activity_source"
set total 0.0
set described {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![dict exists $described $cell]} {
    dict set described $cell [expr {[get_lib_cells -quiet */$cell] ne ""}]
  }
  if {![dict get $described $cell]} {
    continue
  }
  set watts [lindex [sta::instance_power $inst $scene] 3]
  set total [expr {$total + $watts}]
  puts $stream "instance [get_full_name $inst] $cell $watts"
}
close $stream
puts [format "instance power written: %.3f mW at %.3f V" [expr {$total * 1e3}] $volts]

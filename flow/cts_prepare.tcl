# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers, which costs hold buffers on every SRAM input. Their
# clock pins are taken off the clock net here and joined to the register tree
# once it is built.
set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend ::detached_clock_pins [list $pin [$pin getNet]]
  $pin disconnect
}
puts "cts: [llength $::detached_clock_pins] SRAM clock pins taken off the clock net"

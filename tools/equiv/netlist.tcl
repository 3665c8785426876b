read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_NETLIST)

# The stitched scan outputs carry the chains while the RTL ties them low, so
# the compared copy goes without them. The reference drops them as well.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "equivalence: [$block getName] has no scan_out ports"
}
puts "equivalence: $removed scan outputs left out of the compared netlist"
write_verilog $::env(EQUIV_COMPARED)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

# each plain flop becomes the scan flop of the same drive and Vt
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} continue

  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }

  # SE joins scan_en now, so that placement and repair see its load. SI
  # waits for the chains, which are stitched after global placement.
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

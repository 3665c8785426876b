set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ftu_slice"} {
    dict set slices [string map {\\ {}} [$inst getName]] [$inst getBBox]
  }
}
set left [[dict get $slices u_slice0] xMax]
set right [[dict get $slices u_slice1] xMin]
set bottom [[dict get $slices u_slice0] yMin]
set top_of_lower [[dict get $slices u_slice2] yMax]
set tap_width [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]

set cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match g_clock* $name] || [string match u_phase_generator* $name]} {
    lappend cells $inst
  }
}

# The clock muxes and the phase generator stand in the channel crossing,
# where the trunks to the four slices and the four groups are equal. The
# AXI clock gate is left to placement, near axi_phase, whose budget leaves
# its enable no time for the trip to the crossing. They are packed into the crossing's rows, clear of the taps at
# the ends of each row, and fixed.
set placed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $top_of_lower || [$box yMax] > $bottom} continue
  if {[$box xMin] < $left || [$box xMax] > $right} continue
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + $tap_width + $site}]
  while {[llength $cells]} {
    set inst [lindex $cells 0]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > [$box xMax] - $tap_width - $site} break
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + int(ceil(double($width) / $site)) * $site + $site}]
    set cells [lrange $cells 1 end]
    incr placed
  }
}
if {[llength $cells]} {
  error "clock cells: [llength $cells] left over after $placed placed in the crossing"
}
puts "clock cells: $placed placed in the channel crossing"

# rows shorter than 14 um beside a macro get no tap from the tap step, so
# each row segment without one gets a tap cell at its west end.
set block [ord::get_db_block]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} continue
  set inst [odb::dbInst_create $block $tap "TAP_ROW_[incr added]"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus LOCKED
}
puts "taps: $added added in short rows"

# the routing blockages that shaped the grid's straps
foreach keepout $::pdn_keepouts {
  odb::dbObstruction_destroy $keepout
}
puts "grid keepouts removed: [llength $::pdn_keepouts]"

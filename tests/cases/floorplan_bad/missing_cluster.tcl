# The spare cluster nearest the south-east core corner removed, which leaves
# the east end of the south bank row without spares.
set block [ord::get_db_block]
set corner_x [[$block getCoreArea] xMax]
set corner_y [[$block getCoreArea] yMin]
set nearest ""
set nearest_distance 1e18
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} continue
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $corner_x, $y - $corner_y)}]
  if {$distance < $nearest_distance} {
    set nearest $cluster
    set nearest_distance $distance
  }
}
if {$nearest eq ""} { error "no spare cluster to remove" }

# clear dont_touch first, since ODB refuses to disconnect a pin of a
# dont_touch cell or net
set cells {}
foreach inst [$block getInsts] {
  if {[string match ${nearest}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend cells $inst
  }
}
foreach net [$block getNets] {
  if {[string match ${nearest}_tie_net_* [$net getName]]} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
foreach inst $cells { odb::dbInst_destroy $inst }
puts "removed spare cluster $nearest ([llength $cells] cells)"

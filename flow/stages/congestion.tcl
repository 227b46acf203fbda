source $::env(FLOW_DIR)/lib/flow.tcl

read_db $::build_dir/10_global_route.odb
source $::env(BLOCK_DIR)/route.tcl
global_route -congestion_iterations 30 -allow_congestion

# Each global-route cell gets its usage over capacity summed over the
# signal layers, and every macro its outline, for congestion.py to draw.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} { lappend layers [[ord::get_db_tech] findLayer $name] }
set out [open $::env(CONGESTION_DATA) w]
set die [$block getDieArea]
puts $out "die [$die xMax] [$die yMax] [llength $xs] [llength $ys]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
for {set row 0} {$row < [llength $ys]} {incr row} {
  set line {}
  for {set column 0} {$column < [llength $xs]} {incr column} {
    set capacity 0
    set usage 0
    foreach layer $layers {
      set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
      set usage [expr {$usage + [$grid getUsage $layer $column $row]}]
    }
    set worst [expr {$capacity > 0 ? double($usage) / $capacity : ($usage > 0 ? 2.0 : 0.0)}]
    lappend line [format %.2f $worst]
  }
  puts $out "row $row [join $line { }]"
}
close $out

# Clock wires of a routed database, for the ECO stage (flow/stages/eco.tcl).
# Needs router_paths and path_shapes (flow/lib/metal_patch.tcl). Its bad
# case is tests/cases/eco_clock_wires_bad.tcl.

# Every clock net's wire is recorded as the set of its shapes (segments,
# vias and the router's patches, flow/lib/metal_patch.tcl), to show
# afterwards which of them the router changed. The order of a wire's
# entries does not count: the router writes back some nets that it has
# read in an order of its own, with the same shapes, such as the leaf nets
# to which revision A1 appended its flops' branches (run R's ECO).
proc clock_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    set shapes {}
    if {$wire ne "NULL"} {
      foreach path [router_paths $wire] { lappend shapes {*}[path_shapes $path] }
    }
    dict set wires [$net getName] [lsort -unique $shapes]
  }
  return $wires
}

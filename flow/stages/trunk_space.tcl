source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/rule_nets.tcl

# trunk spacing
# The post-route stage routes with the clock nets' rules off, so the router
# reads the double-width trunk wires at the default width and may put a new
# route on the next track, 0.18 um from the real wire (flow/lib/rule_nets.tcl).
# Here, in a session of its own, every signal net with a Metal4 or Metal5
# shape within the trunk rule's spacing of a trunk wire loses its wires and
# is routed again, with the trunk-rule nets held as obstructions of their
# full width (hold_rule_nets, flow/lib/reroute.tcl) and the branch nets on
# their wires with the rule off. The router keeps the layers' own spacing
# from an obstruction, not the rule's, so a net may still lie within the
# rule's spacing afterwards: that count is printed, not judged; sign-off's
# routing and drc checks judge the result. The stage then places the fillers.

load_stage 12_post_route
source $::env(BLOCK_DIR)/route.tcl
set block [ord::get_db_block]

set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} continue
  lappend signal_nets $net
}
set near [trunk_neighbours $signal_nets]
puts "trunk_space: [llength $signal_nets] signal nets, [dict size $near] within the trunk rule's spacing of a trunk wire: [join [dict values $near] {, }]"

if {[dict size $near]} {
  set freed_routes [free_rule_nets trunk_space clock_trunk]
  set held_routes [hold_rule_nets trunk_space]
  foreach net [dict keys $near] { odb::dbWire_destroy [$net getWire] }
  detailed_route -droute_end_iter 20 \
    -output_drc $report_dir/13_trunk_space.drc.rpt -save_guide_updates -verbose 1
  antenna_rounds trunk_space $report_dir/13_trunk_space.drc.rpt
  release_rule_nets trunk_space $held_routes
  restore_rule_nets trunk_space $freed_routes
  set after [trunk_neighbours [dict keys $near]]
  puts "trunk_space: after routing, [dict size $after] of them within the trunk rule's spacing: [join [dict values $after] {, }]"
}

filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 13_trunk_space

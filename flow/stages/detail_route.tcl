source $::env(FLOW_DIR)/lib/flow.tcl

load_stage 10_global_route
source $::env(BLOCK_DIR)/route.tcl

# The router stops after 20 passes, so a run that does not converge ends
# with its violations reported instead of running on.
detailed_route -droute_end_iter 20 \
  -output_drc $report_dir/11_route.drc.rpt -save_guide_updates -verbose 1

# antennas
# Diodes go in on the global routes, and the detailed routes leave a few
# dozen nets over the ratio again. Each round repairs them on the detailed
# routes and routes the changed nets again.
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas]
  puts "route: antenna round $round, $violations nets over the ratio"
  if {!$violations} break
  repair_antennas $diode_cell -iterations 1 -ratio_margin 30
  detailed_route -droute_end_iter 20 \
    -output_drc $report_dir/11_route.drc.rpt -save_guide_updates -verbose 1
}
check_antennas -report_file $report_dir/11_route.antenna.rpt

# Fill goes in last. Decap cells are left out because they break M1.b.
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 11_route

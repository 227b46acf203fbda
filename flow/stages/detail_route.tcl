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
antenna_rounds route $report_dir/11_route.drc.rpt
check_antennas -report_file $report_dir/11_route.antenna.rpt

# Fill goes in last. Decap cells are left out because they break M1.b.
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 11_route

# For the post-route stage (flow/stages/post_route.tcl): the DEF that the
# strict antenna reading streams, and one SPEF a corner with sign-off's RC.
# Both are written after the database, since extraction drops the
# router's patches.
write_def $build_dir/11_route.def
rc_extract $build_dir/11_route {slow fast}

source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/clock_report.tcl

read_db $build_dir/base.odb
read_libraries {slow fast}
source $platform_dir/setRC.tcl
# The ECO repairs nothing, so scan is held as sign-off holds it.
set ::clock_tree_built 1
read_constraints constraints/$design.func_eco.sdc 0
source $::env(BLOCK_DIR)/route.tcl
estimate_parasitics -placement
report_stage eco.base

remove_fillers
global_route -start_incremental -allow_congestion
source $::env(FLOW_DIR)/stages/eco_edit.tcl

# Every net whose pins changed or moved loses its wires, so the
# incremental router takes it up again.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: net $name not found" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: nets rerouted $rerouted"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/eco.congestion.rpt

# Only the rerouted nets have global routes in this session, and the
# others would be timed without wires, so these figures use placement
# estimates for every net.
estimate_parasitics -placement
report_stage eco.placed
report_stage eco.placed.fast fast
report_checks -to [get_ports pix_out*] -path_delay max -format end -group_path_count 40 -endpoint_path_count 1 -digits 3 \
  > $report_dir/eco.outputs.rpt
report_checks -from [get_ports pix_in*] -path_delay max -format end -group_path_count 40 -endpoint_path_count 1 -digits 3 \
  > $report_dir/eco.inputs.rpt

detailed_route -droute_end_iter 12 \
  -output_drc $report_dir/eco.drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file $report_dir/eco.antenna.rpt
filler_placement $fill_cells
check_placement -verbose
global_connect

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [list sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8] $build_dir/final.v

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/final.spef }
report_stage eco.final slow
report_stage eco.final.fast fast
report_clock_sinks eco.final

source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/clock_report.tcl

load_stage 13_trunk_space
set ::clock_tree_built 1
read_constraints

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [list sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8] $build_dir/final.v

# extracted timing
# One SPEF a corner, with the RC that sign-off times there (flow/lib/rc.tcl).
rc_extract $build_dir/final
rc_read $build_dir/final {slow fast}
report_stage 12_final slow
report_stage 12_final.fast fast
report_clock_sinks 12_final
report_cell_usage

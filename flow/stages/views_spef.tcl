source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $threads

read_db $::env(VIEW_DB)

# The platform's rules hold the nominal corner only, so the slow and fast
# corners scale what they extract.
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
lassign $::env(VIEW_RC_SCALE) resistance coupling ground
adjust_rc -res_factor $resistance -cc_factor $coupling -gndc_factor $ground
write_spef $::env(VIEW_OUT)

# An unrouted database extracts nothing and leaves no file, with a warning only.
if {![file exists $::env(VIEW_OUT)] || [file size $::env(VIEW_OUT)] == 0} {
  error "views: no parasitics written to $::env(VIEW_OUT)"
}

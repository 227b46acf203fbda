source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $threads
source $::env(FLOW_DIR)/lib/rc.tcl

read_db $::env(VIEW_DB)

# The view's corner with the RC that sign-off times there: the kit's rules,
# the LEF's cut resistances and the corner's capacitance scale
# (flow/lib/rc.tcl). The file is named prefix.corner.spef.
set out $::env(VIEW_OUT)
set corner $::env(VIEW_CORNER)
if {![string match *.$corner.spef $out]} { error "views: $out is not named for corner $corner" }
rc_extract [string range $out 0 end-[string length .$corner.spef]] [list $corner]

# An unrouted database extracts nothing and leaves no file, with a warning only.
if {![file exists $out] || [file size $out] == 0} {
  error "views: no parasitics written to $out"
}

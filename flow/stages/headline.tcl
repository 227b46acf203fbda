source $::env(FLOW_DIR)/lib/flow.tcl

# Headline timing of a final database on the final stage's extraction, for
# one constraint set a session: a sign-off mode with scan_en held as
# sign-off holds it, or the flow's own set with scan_en free, which the flow
# repairs against so that shift paths get hold repair.
read_db $build_dir/final.odb
read_libraries {slow fast}
source $platform_dir/setRC.tcl
rc_read $build_dir/final {slow fast}
set ::clock_tree_built 1

set mode $::env(HEADLINE_MODE)
if {$mode eq "flow"} {
  read_constraints constraints/$design.func.sdc 1
  set label "func, scan_en free (flow's set)"
} else {
  read_constraints constraints/$design.$mode.sdc 0
  set label "$mode (sign-off's mode)"
}
foreach corner {slow fast} {
  puts [format "headline: %-32s %-5s setup %+.3f ns, hold %+.3f ns" $label $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

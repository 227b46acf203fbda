source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/clock_report.tcl

load_stage 8_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use]

source $::env(BLOCK_DIR)/clock.tcl
report_clock_sinks 9_cts.tree

# Port budgets now follow the mean clock arrival, so the constraints are
# read again once the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 9_cts.tree

# repair
# The kit's 2.5 ns slew limit lets a buf_1 drive half a millimetre, which
# put the reset's recovery paths 3 ns short at global route. The flow holds
# every net to a tighter limit of its own.
set_max_transition 1.0 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10

# reset synchronizer inputs
# In shift mode the reset ports are clocked inputs with no hold exception,
# while the flow reads the func constraints, where they have one. A delay
# cell in front of each first stage covers the shift-mode hold.
foreach sync {u_pix_reset_sync u_cfg_reset_sync} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_full_name [get_pins $sync.stage1_q*/D]] \
    -buffer_name ${sync}_hold -net_name ${sync}_hold_net
}
keep_with_loads
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage 9_cts
report_stage 9_cts
report_stage 9_cts.fast fast
report_clock_sinks 9_cts

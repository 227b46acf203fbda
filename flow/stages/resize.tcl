source $::env(FLOW_DIR)/lib/flow.tcl

load_stage 5_global_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use]
estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 0
keep_with_loads

save_stage 6_resize
report_stage 6_resize

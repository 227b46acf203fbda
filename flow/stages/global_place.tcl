source $::env(FLOW_DIR)/lib/flow.tcl

load_stage 4_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use]

buffer_ports -inputs -outputs
global_placement -timing_driven -density $place_density
source $::env(BLOCK_DIR)/capture.tcl
source $::env(BLOCK_DIR)/outputs.tcl
keep_with_loads
source $::env(BLOCK_DIR)/spares.tcl

save_stage 5_global_place
report_stage 5_global_place

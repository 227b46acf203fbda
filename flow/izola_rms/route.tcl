# routing layers
# Signals stay on Metal2 to Metal5. Non-leaf clock nets, the trunk among
# them, are held to Metal4 and Metal5, so the trunk's long runs take Metal5.
set_routing_layers -signal $signal_layers -clock Metal4-Metal5

# Metal2 carries most pin access, so it is kept the least full. Lower
# reductions on Metal2 and Metal3 left the detailed router crowded there.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# antenna diodes and fill
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Gates that reach this ratio in the kit's deck read layer by layer get a
# diode beside them after detailed routing (flow/stages/post_route.tcl), a
# tenth under the deck's limit of 200.
set strict_diode_floor 180.0

# Hold is repaired once more on the routed database's own extraction
# (flow/stages/post_route.tcl), to this margin at every corner.
set hold_margin_routed 0.03

source $::env(BLOCK_DIR)/setup.tcl

read_db $::env(VIEW_DB)

# The top's LVS and power connection need the supply ports, and fill cells
# carry no logic.
write_verilog -include_pwr_gnd \
  -remove_cells [list sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8] \
  $::env(VIEW_OUT)

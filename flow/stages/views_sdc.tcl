source $::env(FLOW_DIR)/lib/flow.tcl

read_db $::env(VIEW_DB)
read_libraries {slow fast}
read_spef -corner slow $::env(VIEW_SPEF_SLOW)
read_spef -corner fast $::env(VIEW_SPEF_FAST)

# Budgets count from the mean clock arrival of the built tree, which the
# helper turns into a reference pin. The mode holds scan_en by case analysis,
# as sign-off reads it.
set ::clock_tree_built 1
read_constraints $::env(VIEW_MODE_SDC) 0
write_sdc -no_timestamp -digits 4 $::env(VIEW_OUT)

# Constraints of one mode for the finished block, with the port budgets resolved

source $::env(FLOW_DIR)/libraries.tcl
read_corner_libraries SS
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)

# Port budgets are written against the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
write_sdc $::env(MODE_SDC)

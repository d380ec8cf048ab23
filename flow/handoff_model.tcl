# Timing model of the finished block at one corner

# Only this corner's libraries are loaded, so the model cannot mix in the other
# corner's clock-to-output. The constraints have no driving cells, which the model
# would otherwise count into every arc.
source $::env(FLOW_DIR)/libraries.tcl
read_corner_libraries $::env(CORNER_NAME)
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name leveret_$::env(CORNER_NAME) -cell_name leveret $::env(MODEL_LIB)

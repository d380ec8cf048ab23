# Abstract and parasitics of the finished block

source $::env(FLOW_DIR)/libraries.tcl
read_corner_libraries SS
read_db $::env(LAYOUT_ODB)
set out $::env(HANDOFF_DIR)

write_abstract_lef $out/leveret.lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/leveret.spef

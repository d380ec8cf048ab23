# Before the first repair of the placement
source $::env(FLOW_DIR)/scan_enable_tree.tcl
source $::env(FLOW_DIR)/port_buffers.tcl

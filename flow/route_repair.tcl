# Repair of the last timing misses on the routed database, before the final report

# Repair after the clock tree and at global route works on estimated clock wires and keeps
# the port budgets' reference register from that stage. Sign-off picks that register again
# on the routed tree, and at 750 ps the request inputs lost up to 19 ps of hold margin that
# way. Here the routed design is extracted, the constraints are read again after the
# parasitics so that the budgets follow the routed tree as in sign-off, and repair runs
# only where an end misses. Every cell that repair does not add or resize stays in place,
# and only the nets whose pins changed are routed again.

source $::env(FLOW_DIR)/eco_common.tcl

set hold_margin 3
set setup_margin 10
if { [info exists ::env(LEVERET_ROUTE_HOLD_MARGIN)] && $::env(LEVERET_ROUTE_HOLD_MARGIN) ne "" } {
  set hold_margin $::env(LEVERET_ROUTE_HOLD_MARGIN)
}
define_corners SS FF
read_corner_libraries SS SS
read_corner_libraries FF FF
read_db $::env(ROUTE_IN_ODB)
source $::env(FLOW_DIR)/wire_rc.tcl
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use $::env(ROUTE_DONT_USE)
set block [ord::get_db_block]
set changes [open $::env(ROUTE_CHANGES) w]

# Parasitics first, then the constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ROUTE_OUT_DIR)/route_repair_in.spef
read_spef $::env(ROUTE_OUT_DIR)/route_repair_in.spef
set ::clock_tree_built 1
read_sdc $::env(ROUTE_SDC)
set_propagated_clock [all_clocks]

proc slack_line { } {
  return [format "setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}

set before [slack_line]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded

if { [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= $hold_margin } {
  puts $changes "route repair: not run, routed timing met ($before)"
  close $changes
  file copy -force $::env(ROUTE_IN_ODB) $::env(ROUTE_OUT_ODB)
  exit
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set fill_masters [eco_fill_masters]

# Repair needs free sites, so all fill makes way and the gaps are filled again below
set die [$block getDieArea]
set fill_removed [eco_clear_fill [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]]

global_route -start_incremental
repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_gate_cloning -verbose

# Only new and resized cells may move while they are legalized
lassign [eco_legalize_and_route $masters $::env(ROUTE_OUT_DIR)/route_repair_drc.rpt] added resized touched

foreach inst $added {
  puts $changes "route repair: cell added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts $changes "route repair: cell resized [$inst getName] [dict get $masters [$inst getName]] to [[$inst getMaster] getName]"
}

# Fill the gaps again with the fill masters of the routed database
set cells_before [llength [$block getInsts]]
filler_placement $fill_masters
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ROUTE_OUT_DIR)/route_repair_out.spef
read_spef $::env(ROUTE_OUT_DIR)/route_repair_out.spef
puts $changes "route repair: run ($before before; [slack_line] after), [llength $added] cells added,\
  [llength $resized] resized, [llength $touched] nets routed again, $fill_removed fill cells removed,\
  [expr { [llength [$block getInsts]] - $cells_before }] added"
close $changes

write_db $::env(ROUTE_OUT_ODB)

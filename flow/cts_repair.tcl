# After the clock tree: macros onto it, port registers, constraints again, repair

# Each macro joins the leaf net that clocks its own slice's read enable flop, which
# launches the address and enables into it.
set block [ord::get_db_block]
foreach iterm $::macro_clock_pins {
  set macro [$iterm getInst]
  regexp {^(g_slice\[[0-9]+\][./]u_slice[./])} [string map {\\ {}} [$macro getName]] -> slice
  set leaf "NULL"
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [string first $slice $name] == 0 && [string match stage4_read_q* [string range $name [string length $slice] end]] } {
      set leaf [[$inst findITerm CLK] getNet]
      break
    }
  }
  if { $leaf == "NULL" } {
    utl::error FLW 952 "No register clock net for [$macro getName]."
  }
  $iterm connect $leaf
}

source $::env(FLOW_DIR)/cts_ports.tcl

# Port budgets follow the built tree, so the constraints are read again with it.
set ::clock_tree_built 1
read_sdc $::env(LEVERET_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

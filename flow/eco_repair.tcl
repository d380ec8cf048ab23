# Timing repair on the routed ECO database, then fill. It runs only where the routed
# timing misses at either corner, and logs what it changed or that it was not run.

source $::env(FLOW_DIR)/eco_common.tcl

eco_load $::env(ECO_IN_ODB) $::env(ECO_SDC)
set_dont_use $::env(ECO_DONT_USE)
set block [ord::get_db_block]
set changes [open $::env(ECO_CHANGES) a]

# Parasitics: sign-off's own extraction of an earlier run where there is one, or else
# the flow's extraction, which then serves both corners
set signoff_spefs [list $::env(ECO_SPEF_DIR)/SS.spef $::env(ECO_SPEF_DIR)/FF.spef]
if { [file exists [lindex $signoff_spefs 0]] && [file exists [lindex $signoff_spefs 1]] } {
  read_spef -corner SS [lindex $signoff_spefs 0]
  read_spef -corner FF [lindex $signoff_spefs 1]
  set parasitics "sign-off's extraction in $::env(ECO_SPEF_DIR)"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(ECO_OUT_DIR)/eco_repair_in.spef
  read_spef $::env(ECO_OUT_DIR)/eco_repair_in.spef
  set parasitics "the flow's extraction"
}

# Fill masters of the start database, for the refill at the end
set fill_masters [eco_fill_masters]

proc slack_line { } {
  return [format "setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}

set before [slack_line]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded

if { [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 } {
  puts $changes "repair: not run, routed timing met ($before, on $parasitics)"
} else {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Repair needs free sites, so all fill makes way and the gaps are filled again below
  set die [$block getDieArea]
  set fill_removed [eco_clear_fill [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]]

  global_route -start_incremental
  repair_timing -setup -hold -hold_margin 2 -setup_margin 0 -skip_gate_cloning -verbose

  # Only new and resized cells may move while they are legalized
  lassign [eco_legalize_and_route $masters $::env(ECO_OUT_DIR)/eco_repair_drc.rpt] added resized touched

  foreach inst $added {
    puts $changes "repair: cell added [$inst getName] [[$inst getMaster] getName]"
  }
  foreach inst $resized {
    puts $changes "repair: cell resized [$inst getName] [dict get $masters [$inst getName]] to [[$inst getMaster] getName]"
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(ECO_OUT_DIR)/eco_repair_out.spef
  read_spef $::env(ECO_OUT_DIR)/eco_repair_out.spef
  puts $changes "repair: run ($before before, on $parasitics; [slack_line] after, on the flow's\
    extraction), [llength $added] cells added, [llength $resized] resized, [llength $touched] nets rerouted,\
    $fill_removed fill cells removed"
}

# Fill the gaps again with the fill masters that the start database used
set cells_before [llength [$block getInsts]]
filler_placement $fill_masters
global_connect
check_placement -verbose
puts $changes "fill cells added [expr { [llength [$block getInsts]] - $cells_before }]"
close $changes

write_db $::env(ECO_OUT_DIR)/eco_repaired.odb

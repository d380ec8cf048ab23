# Routed timing of one corner, from the final database and its extracted parasitics

source $::env(FLOW_DIR)/libraries.tcl
read_corner_libraries $::env(CORNER_NAME)
read_db $::env(LAYOUT_ODB)

read_corner_sdc $::env(LAYOUT_SDC) $::env(REPORT)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

set report $::env(REPORT)
puts "corner $::env(CORNER_NAME)"
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

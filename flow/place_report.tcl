# Placed timing at the slow corner and the congestion estimate

source $::env(FLOW_DIR)/libraries.tcl
read_corner_libraries SS
read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_DIR)/wire_rc.tcl
estimate_parasitics -placement

set report $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded \
  > $report/place_timing.rpt
report_checks -path_delay max -group_path_count 200 -format end > $report/place_endpoints.rpt
report_checks -path_delay min -group_path_count 5 > $report/place_hold.rpt
report_worst_slack -max > $report/place_summary.rpt
report_tns >> $report/place_summary.rpt
report_wns >> $report/place_summary.rpt
report_design_area >> $report/place_summary.rpt

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $report/place_congestion.rpt -verbose

# Setup repair of the placement on the bus check's wire values

# The check of the bus plan on the placed design estimates wires with the platform's mean
# values, about twice the resistance of the M4 to M7 values that placement uses. At 750 ps
# the row index met placement's estimate by 58 ps and missed the check's by 8 ps, so the
# paths that miss on those values are repaired here, with a small margin, and the rest
# is left to the repair after the clock tree.
set ::place_repair_margin 10
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if { [info exists ::env(PNR_PLACE_REPAIR_TCL)] && $::env(PNR_PLACE_REPAIR_TCL) != "" } {
  source $::env(PNR_PLACE_REPAIR_TCL)
} else {
  utl::error FLW 981 "No placement repair hook (PNR_PLACE_REPAIR_TCL)."
}

# Back to the flow's own wire values for the stages that follow
source $::env(FLOW_DIR)/wire_rc.tcl
estimate_parasitics -placement
report_worst_slack -max

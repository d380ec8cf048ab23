# Setup repair of the placement on the bus check's wire values

# The check of the bus plan on the placed design estimates wires with the platform's mean
# values, about twice the resistance of the M4 to M7 values that placement uses. At 750 ps
# the key broadcast and the row index met placement's own estimate by 30 to 60 ps and
# missed the check's by up to 35 ps, through broadcast trees built from small buffers.
# Repair on the check's values sizes them up. It swaps no cell to a lower threshold
# voltage, so that SLVT goes only where repair after the clock tree puts it.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_vt_swap -verbose

# Back to the flow's own wire values for the stages that follow
source $::env(FLOW_DIR)/wire_rc.tcl
estimate_parasitics -placement
report_worst_slack -max

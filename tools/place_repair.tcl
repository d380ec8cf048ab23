# Setup repair of the placed design, with the place-and-route tool's own option that
# limits it to the cells of the failing paths, for flow/place_repair.tcl
repair_timing -setup -setup_margin $::place_repair_margin -few_cells -verbose

# Setup repair of one bus segment with the place-and-route tool's own options,
# for flow/segment_repair.tcl, which sets ::segment_margin and holds every other cell:
# -close_reachable closes every end that the free cells reach instead of stopping at the
# worst one, and -skip_cell_moves leaves the placement of the segment's cells as it is.
set_opt_config -close_reachable 1
repair_timing -setup -setup_margin $::segment_margin -skip_cell_moves -skip_vt_swap
set_opt_config -close_reachable 0

# Region upkeep around every detailed placement of a stage

# The stage scripts place new clock and repair buffers and then legalize with no hook in
# between, so detailed_placement is wrapped to let those cells join their regions first.
if { [info commands detailed_placement_unwrapped] == "" } {
  rename detailed_placement detailed_placement_unwrapped
  proc detailed_placement { args } {
    source $::env(FLOW_DIR)/region_cells.tcl
    detailed_placement_unwrapped {*}$args
  }
}

# Layer ranges per net, with the place-and-route tool's own command, for the nets that flow/bus_layers.tcl picked
dict for { layers nets } $::bus_net_layers {
  if { [llength $nets] > 0 } {
    set_net_routing -layers $layers $nets
  }
}
report_net_routing > $::env(REPORTS_DIR)/bus_net_layers.rpt

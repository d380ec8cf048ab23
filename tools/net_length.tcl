# Length bounds on nets with the place-and-route tool's own command, for
# flow/global_route_setup.tcl, which sets ::net_length_bounds to net names and lengths in
# microns. Nets with a greatest length are routed first and give way last.
foreach { name length } $::net_length_bounds {
  set_net_routing -max_length $length [get_nets $name]
}

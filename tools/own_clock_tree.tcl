# One clock's tree built again by the place-and-route tool's builder, for
# flow/own_clock_trees.tcl, which sets ::own_tree_skip_nets to every other clock's nets.
# set_cts_config -skip_nets leaves those nets and their trees as they stand, so the build
# replaces this clock's tree alone. The options are the shared build's without its style,
# and the builder then states the leaf aim that it takes for this clock alone (LPN-0154).
set_cts_config -skip_nets $::own_tree_skip_nets
clock_tree_synthesis {*}$::env(PNR_OWN_TREE_ARGS)
reset_cts_config

# Layer and wire values for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1

# Long nets follow the bus plan's layers, M4 and M6 across and M5 and M7 up and down.
# The bus nets that flow/bus_layers.tcl picks are estimated on their own layers from
# then on, and every other net gets these values.
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_wire_rc -clock -layer M5

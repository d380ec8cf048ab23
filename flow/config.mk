# Leveret-LPM layout settings, by stage

export LEVERET_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(LEVERET_ROOT)/flow
LEVERET_BUILD ?= $(LEVERET_ROOT)/build
export LEVERET_MACRO ?= fakeram7_128x64
export FLOORPLAN_DIR = $(LEVERET_BUILD)/floorplan

# Design
export DESIGN_NAME = leveret
export DESIGN_NICKNAME = leveret
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(LEVERET_BUILD)/synth/leveret.v
export SDC_FILE = $(LEVERET_BUILD)/flow/leveret_flow.sdc
export LEVERET_SDC = $(SDC_FILE)

# Libraries: the netlist mixes three Vts, RVT first for flops, taps and fill, and the
# variant's bucket macro
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(LEVERET_MACRO).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(LEVERET_MACRO).lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# Floorplan: outline, macro slots, regions and pin edges come from floorplan/floorplan.py
-include $(FLOORPLAN_DIR)/floorplan.mk
export FLOORPLAN_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export FLOORPLAN_PINS = $(FLOORPLAN_DIR)/pins.tcl
export LEVERET_PIN_PLACES ?= $(LEVERET_ROOT)/floorplan/release_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 0
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/spare_cells.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement. An outline file may set its own density, which the floorplan passes on.
export PLACE_DENSITY = $(or $(LEVERET_PLACE_DENSITY),0.60)
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/buffer_groups.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/io_place.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/region_cells.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_macros.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# Hold repair aims this far past each end. At 750 ps two request inputs that met a
# 10 ps margin at global route missed by up to 3.1 ps once routed (runs r13 and r14).
# With the LVT clock tree the 1.125 GHz grade's request inputs have over 100 ps of setup
# slack, so both grades aim 20 ps past.
export HOLD_SLACK_MARGIN = 20
# Setup repair after the tree and at global route runs only while some end misses this
# margin. At 0 it ran or stopped on a near miss, and two placements that differed in two
# buffers routed at +77 and +19 ps of setup slack. Hold repair also gives back any buffer
# that takes an end below it. At 750 ps the request inputs have about 78 ps of setup slack
# and need about 40 ps of hold buffering, which a margin of 60 refused, so that grade
# keeps 25. An outline file may set its own margin, which the floorplan passes on.
ifeq ($(LEVERET_GRADE),1333)
export SETUP_SLACK_MARGIN = 25
else
export SETUP_SLACK_MARGIN = $(or $(LEVERET_SETUP_MARGIN),60)
endif

# Routing: signals on M2 to M7, M8 and M9 carry power alone
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/segment_repair.tcl


# Layout rules, included by the top Makefile after tools/tools.mk

FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/leveret/base
FLOW_REPORTS := $(FLOW_WORK)/reports
FLOORPLAN_OUT := build/floorplan
LAYOUT_NETLIST ?= $(if $(SYNTH_NETLIST),$(SYNTH_NETLIST),build/synth/leveret.v)
LAYOUT_SDC ?= constraints/leveret_func.sdc
PNR_EXE = $(shell command -v $(LAYPNR))
OPENROAD ?= openroad
FLOW_CORES ?= 4
ASAP7_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    fakeram7_128x64.lef)

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line. The scan
# swap needs SDFH free, and DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# The netlist and SDC are copied in as the flow's synthesis results, and -o keeps the
# flow from remaking them with its own synthesis.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES) \
    SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
    DONT_USE_CELLS='$(FLOW_DONT_USE)' \
    -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOORPLAN_HOOKS = flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl flow/wire_rc.tcl
PLACE_HOOKS = flow/scan_stitch.tcl flow/io_place.tcl flow/scan_enable_tree.tcl flow/region_cells.tcl

# Floorplan from the netlist
$(FLOORPLAN_OUT)/floorplan.mk: floorplan/floorplan.py $(LAYOUT_NETLIST) rtl/lpm_pkg.sv
	python3 floorplan/floorplan.py --netlist $(LAYOUT_NETLIST) --package rtl/lpm_pkg.sv --out $(FLOORPLAN_OUT)

$(FLOW_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC)
	mkdir -p $(@D)
	cp $< $@

# Stages: each one starts afresh when its own inputs or hooks change
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOORPLAN_OUT)/floorplan.mk $(FLOORPLAN_HOOKS) \
    $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	$(ORFS_MAKE) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	rm -f $(FLOW_RESULTS)/3_*
	$(ORFS_MAKE) place

$(FLOW_WORK)/placed.def: $(FLOW_RESULTS)/3_place.odb
	LAYOUT_ODB=$< LAYOUT_DEF=$@ LAYOUT_VERILOG=$(FLOW_WORK)/placed.v $(PNR_EXE) -exit flow/export_def.tcl

$(FLOW_WORK)/placed.v: $(FLOW_WORK)/placed.def

$(FLOW_WORK)/placed.png: $(FLOW_WORK)/placed.def
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(ASAP7_LEFS)" LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	    $(OPENROAD) -exit -no_init flow/picture.tcl

$(FLOW_REPORTS)/place_timing.rpt: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(@D)
	LAYOUT_ODB=$< LAYOUT_SDC=$(FLOW_RESULTS)/3_place.sdc REPORT_DIR=$(@D) FLOW_DIR=$(CURDIR)/flow \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PNR_EXE) -exit flow/place_report.tcl > $(@D)/place_report.log 2>&1

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_WORK)/placed.def $(FLOW_WORK)/placed.v $(FLOW_WORK)/placed.png $(FLOW_REPORTS)/place_timing.rpt

placement-check: $(FLOW_WORK)/placed.def
	python3 checks/placement_check.py --def $< --floorplan $(FLOORPLAN_OUT)/floorplan.json --config flow/config.mk

cts: $(FLOW_RESULTS)/3_place.odb
	$(ORFS_MAKE) cts

route: cts
	$(ORFS_MAKE) route

final: route
	$(ORFS_MAKE) finish

.PHONY: floorplan place placement-check cts route final

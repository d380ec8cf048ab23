# Layout rules, included by the top Makefile after tools/tools.mk

FLOW_WORK := $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/leveret/base
FLOW_REPORTS := $(FLOW_WORK)/reports
FLOORPLAN_OUT := $(BUILD)/floorplan
LAYOUT_NETLIST ?= $(if $(SYNTH_NETLIST),$(SYNTH_NETLIST),$(BUILD)/synth/leveret.v)
FLOW_SDC := $(FLOW_WORK)/leveret_flow.sdc
LAYOUT_SDC ?= $(FLOW_SDC)
OPENROAD ?= openroad
FLOW_CORES ?= 4
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    $(LEVERET_MACRO).lef)

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line. The scan
# swap needs SDFH free, and DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# The netlist and SDC are copied in as the flow's synthesis results, and -o keeps the
# flow from remaking them with its own synthesis. The tree builder's own options, such
# as its skew bound, come from tools/tools.mk as PNR_CTS_ARGS. An outline file may name a
# tree style, whose options tools/tools.mk lists; the style is read from the floorplan's
# settings when the recipe runs, since the flow's command line overrides what floorplan.mk
# exports, and a style without options stops the clock tree stage. Called through this
# variable, the flow is only printed by make -n, and must stay so, because reading its
# makefile already starts KLayout.
cts_style = $$(sed -n 's/^export LEVERET_CLOCK_TREE_STYLE = //p' $(FLOORPLAN_OUT)/floorplan.mk)
cts_setting = $$(case "$(cts_style)" in $(foreach style,$(PNR_CTS_STYLES),($(style)) echo ' $(PNR_CTS_STYLE_$(style))';;) esac)
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES) \
    SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
    DONT_USE_CELLS='$(FLOW_DONT_USE)' \
    $(if $(PNR_CTS_ARGS),CTS_ARGS='$(PNR_CTS_ARGS)'"$(cts_setting)") \
    -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOORPLAN_HOOKS = flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/spare_cells.tcl flow/pdn.tcl flow/wire_rc.tcl \
    flow/region_rules.tcl
PLACE_HOOKS = flow/scan_stitch.tcl flow/buffer_groups.tcl flow/io_place.tcl flow/pre_resize.tcl flow/scan_enable_tree.tcl flow/port_buffers.tcl flow/region_cells.tcl \
    flow/region_rules.tcl \
    flow/place_repair.tcl floorplan/release_pins.tcl
CTS_HOOKS = flow/cts_macros.tcl flow/macro_drivers.tcl flow/cts_repair.tcl flow/cts_ports.tcl flow/bus_layers.tcl flow/region_wrap.tcl flow/region_cells.tcl \
    flow/region_rules.tcl flow/own_clock_trees.tcl \
    $(PNR_NET_LAYERS_TCL) $(PNR_OWN_TREE_TCL)
ROUTE_HOOKS = flow/region_wrap.tcl flow/region_cells.tcl flow/region_rules.tcl flow/segment_repair.tcl flow/bus_layers.tcl \
    flow/global_route_setup.tcl $(PNR_SEGMENT_REPAIR_TCL) $(PNR_NET_LENGTH_TCL)
LAYOUT_TCL_ENV = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR)

# The flow's copy of the functional constraints leaves scan_en free, so that the
# shift paths get hold repair. Exactly one line is dropped.
$(FLOW_SDC): constraints/leveret_func.sdc
	mkdir -p $(@D)
	grep -v -x 'set_case_analysis 0 \[get_ports scan_en\]' $< > $@
	test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 1

# Floorplan from the netlist
$(FLOORPLAN_OUT)/floorplan.mk: floorplan/floorplan.py $(OUTLINE) $(LAYOUT_NETLIST) rtl/lpm_pkg.sv floorplan/release_pins.tcl
	python3 floorplan/floorplan.py --netlist $(LAYOUT_NETLIST) --package rtl/lpm_pkg.sv --outline $(OUTLINE) \
	    --out $(FLOORPLAN_OUT)

# The netlist is usually passed with -o, which also hides a newer one from make, so the
# copy is compared rather than dated.
$(FLOW_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST) FORCE
	mkdir -p $(@D)
	cmp -s $(LAYOUT_NETLIST) $@ || cp $(LAYOUT_NETLIST) $@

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
	LAYOUT_ODB=$< LAYOUT_SDC=$(FLOW_RESULTS)/3_place.sdc REPORT_DIR=$(@D) $(LAYOUT_TCL_ENV) \
	    $(PNR_EXE) -exit flow/place_report.tcl > $(@D)/place_report.log 2>&1

# Unconstrained endpoints, constraints that match nothing, illegal macros, loose supplies.
# The committed constraints of each mode are checked, which hold scan_en by case analysis.
# The flow's copy leaves it free, so every scan enable pin would count as unconstrained.
CHECK_SDCS = constraints/leveret_func.sdc constraints/leveret_shift.sdc

$(FLOW_REPORTS)/place_checks.log: $(FLOW_RESULTS)/3_place.odb $(CHECK_SDCS) flow/place_checks.tcl
	rm -f $@.tmp
	for sdc in $(CHECK_SDCS); do \
	  mode=$$(basename $$sdc .sdc); \
	  mkdir -p $(@D)/$$mode; \
	  echo "constraints $$sdc" >> $@.tmp; \
	  LAYOUT_ODB=$< LAYOUT_SDC=$(CURDIR)/$$sdc REPORT_DIR=$(@D)/$$mode $(LAYOUT_TCL_ENV) \
	      $(PNR_EXE) -exit flow/place_checks.tcl >> $@.tmp 2>&1 || { grep "^constraints\|place check" $@.tmp; exit 1; }; \
	done
	grep "^constraints\|place check" $@.tmp
	mv $@.tmp $@

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_WORK)/placed.def $(FLOW_WORK)/placed.v $(FLOW_WORK)/placed.png $(FLOW_REPORTS)/place_timing.rpt \
    $(FLOW_REPORTS)/place_checks.log

# The placed design in CI; a derivative's sign-off leg also checks its routed design
# (PLACEMENT_STAGE=routed), since the clock tree and repair add buffers after placement
PLACEMENT_DEF ?= $(FLOW_WORK)/placed.def
PLACEMENT_STAGE ?= placed

placement-check: $(PLACEMENT_DEF)
	python3 checks/placement_check.py --def $< --floorplan $(FLOORPLAN_OUT)/floorplan.json --config flow/config.mk \
	    --stage $(PLACEMENT_STAGE)

# Spare clusters against the floorplan's plan and the insertion record: the placed design
# in CI, the routed one after a full run (SPARES_STAGE=routed)
SPARES_DESIGN ?= $(FLOW_WORK)/placed.def
SPARES_STAGE ?= placed
SPARES_TABLE ?= $(FLOW_REPORTS)/spares.rst
SPARES_ECO_RECORD ?=

check-spares: $(SPARES_DESIGN)
	python3 -B checks/spare_check.py $(SPARES_DESIGN) --floorplan $(FLOORPLAN_OUT)/floorplan.json --stage $(SPARES_STAGE) \
	    --inserted $(FLOW_REPORTS)/asap7/leveret/base/spare_cells.txt --table $(SPARES_TABLE) \
	    $(if $(SPARES_ECO_RECORD),--eco-record $(SPARES_ECO_RECORD))

# Per-layer compare of two layouts, such as a routed base and its metal ECO
LAYERS_START ?=
LAYERS_FINAL ?= $(FLOW_WORK)/final.gds
LAYERS_ALLOW ?=
LAYERS_REPORT ?= $(FLOW_REPORTS)/layers.txt

check-layers:
	$(LAYOUT_PYTHON) -B checks/layer_compare.py $(LAYERS_START) $(LAYERS_FINAL) \
	    $(if $(LAYERS_ALLOW),--allow $(LAYERS_ALLOW)) --report $(LAYERS_REPORT)

# Later stages: each starts from the saved database of the one before
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_REPORTS)/place_checks.log $(CTS_HOOKS) tools/tools.mk \
    $(FLOORPLAN_OUT)/floorplan.mk
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	style=$(cts_style); if [ -n "$$style" ] && ! echo " $(PNR_CTS_STYLES) " | grep -q " $$style "; then \
	  echo "clock tree style $$style of $(FLOORPLAN_OUT)/floorplan.mk has no options in tools/tools.mk"; exit 1; fi
	$(ORFS_MAKE) cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(ROUTE_HOOKS)
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(ORFS_MAKE) grt

# Region rules of the outline file, which route repair applies to its new cells. The top
# makefile does not read the floorplan's settings, so they are taken from its file.
floorplan_setting = $$(sed -n 's/^export $(1) = //p' $(FLOORPLAN_OUT)/floorplan.mk)
ROUTE_RULES_ENV = LEVERET_SELECT_CONE="$(call floorplan_setting,LEVERET_SELECT_CONE)" \
    LEVERET_LOAD_REGIONS="$(call floorplan_setting,LEVERET_LOAD_REGIONS)" \
    LEVERET_ROUTE_HOLD_MARGIN="$(call floorplan_setting,LEVERET_ROUTE_HOLD_MARGIN)"

# The router's result is kept as 5_route_flow.odb, and the last misses are repaired on it
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb flow/route_repair.tcl flow/eco_common.tcl flow/region_rules.tcl
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/5_route_flow.odb $(FLOW_RESULTS)/6_*
	$(ORFS_MAKE) route
	mv $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_flow.odb
	mkdir -p $(FLOW_REPORTS)
	ROUTE_IN_ODB=$(FLOW_RESULTS)/5_route_flow.odb ROUTE_OUT_ODB=$@ ROUTE_SDC=$(FLOW_SDC) ROUTE_DONT_USE='$(FLOW_DONT_USE)' \
	    ROUTE_OUT_DIR=$(FLOW_REPORTS) ROUTE_CHANGES=$(FLOW_REPORTS)/route_repair.txt ROUTE_THREADS=$(FLOW_CORES) \
	    $(LAYOUT_TCL_ENV) $(ROUTE_RULES_ENV) $(PNR_EXE) -exit flow/route_repair.tcl > $(FLOW_REPORTS)/route_repair.log 2>&1 || \
	    (tail -30 $(FLOW_REPORTS)/route_repair.log; exit 1)
	tail -1 $(FLOW_REPORTS)/route_repair.txt

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/6_*
	$(ORFS_MAKE) finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb

$(FLOW_WORK)/final.def: $(FLOW_RESULTS)/6_final.odb
	LAYOUT_ODB=$< LAYOUT_DEF=$@ LAYOUT_VERILOG=$(FLOW_WORK)/final.v $(PNR_EXE) -exit flow/export_def.tcl

$(FLOW_WORK)/final.gds: $(FLOW_RESULTS)/6_final.gds
	ln -sf $(abspath $<) $@

$(FLOW_WORK)/final.png: $(FLOW_WORK)/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(ASAP7_LEFS)" LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	    $(OPENROAD) -exit -no_init flow/picture.tcl

# Smaller pictures of the routed layout for the run records and the README
$(FLOW_WORK)/final_%px.png: $(FLOW_WORK)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(ASAP7_LEFS)" LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_IMAGE_WIDTH=$* \
	    $(OPENROAD) -exit -no_init flow/picture.tcl

# The routed placement with the spare clusters marked, drawn by the KLayout module
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(FLOW_WORK)/spares.png: $(FLOW_WORK)/final.def flow/spare_picture.py
	$(LAYOUT_PYTHON) flow/spare_picture.py $< $@

# Final timing, one session a corner, as sign-off reads it
$(FLOW_REPORTS)/final_%.rpt: $(FLOW_RESULTS)/6_final.odb flow/corner_timing.tcl
	mkdir -p $(@D)
	LAYOUT_ODB=$< LAYOUT_SDC=$(FLOW_RESULTS)/6_final.sdc LAYOUT_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    CORNER_NAME=$* REPORT=$@ $(LAYOUT_TCL_ENV) $(PNR_EXE) -exit flow/corner_timing.tcl > $(FLOW_REPORTS)/final_$*.log 2>&1

# Worst paths by path group on sign-off's parasitics: setup at SS, hold at FF
SIGNOFF_PARASITICS := $(SIGNOFF_OUT)/leveret/parasitics

$(FLOW_REPORTS)/paths_SS.rpt: PATH_CHECK = max
$(FLOW_REPORTS)/paths_FF.rpt: PATH_CHECK = min
$(FLOW_REPORTS)/paths_%.rpt: $(FLOW_RESULTS)/6_final.odb $(SIGNOFF_PARASITICS)/%.spef constraints/leveret_func.sdc \
    flow/path_groups.tcl
	mkdir -p $(@D)
	LAYOUT_ODB=$< LAYOUT_SPEF=$(SIGNOFF_PARASITICS)/$*.spef LAYOUT_SDC=constraints/leveret_func.sdc \
	    CORNER_NAME=$* PATH_CHECK=$(PATH_CHECK) REPORT=$@ $(LAYOUT_TCL_ENV) \
	    $(PNR_EXE) -exit flow/path_groups.tcl > $(FLOW_REPORTS)/paths_$*.log 2>&1 || (tail -20 $(FLOW_REPORTS)/paths_$*.log; exit 1)

path-groups: $(FLOW_REPORTS)/paths_SS.rpt $(FLOW_REPORTS)/paths_FF.rpt
	cat $^

cts: $(FLOW_RESULTS)/4_cts.odb

grt: $(FLOW_RESULTS)/5_1_grt.odb

route: $(FLOW_RESULTS)/5_route.odb

final: $(FLOW_WORK)/final.def $(FLOW_WORK)/final.gds $(FLOW_WORK)/final.png $(FLOW_REPORTS)/final_SS.rpt \
    $(FLOW_REPORTS)/final_FF.rpt

.PHONY: floorplan place placement-check check-spares check-layers path-groups cts grt route final FORCE

FORCE:

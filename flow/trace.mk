# Layout traces, included by the top Makefile after flow/flow.mk. They read a finished build
# folder and report figures without a verdict, and a missing input stops them.

TRACE_BUILD ?= $(BUILD)
TRACE_REFERENCE ?= build
TRACE_OUT ?= $(TRACE_BUILD)/trace
TRACE_RESULTS := flow/results/asap7/leveret/base
TRACE_REPORTS := flow/reports/asap7/leveret/base
TRACE_STEPS ?= 3_1_place_gp_skip_io 3_3_place_gp 3_5_place_dp 4_cts

# $(1) the files that must exist
define trace-need
for file in $(1); do test -f $$file || { echo "trace: missing input $$file"; exit 1; }; done
endef

# $(1) database, $(2) segment file, $(3) report, then optional TRACE_NETS and TRACE_CELLS settings
define trace-nets
TRACE_ODB=$(1) TRACE_SEGMENTS=$(2) TRACE_REPORT=$(strip $(3)) $(4) $(PNR_EXE) -exit flow/trace_nets.tcl \
    > $(basename $(strip $(3))).log 2>&1 || { tail -5 $(basename $(strip $(3))).log; exit 1; }
endef

# One bus segment's wire net by net, against a reference layout: by default the row index
# of the current build against the 1.125 GHz full build
TRACE_SEGMENT ?= final select to the slices
TRACE_LAYOUT_NAME ?= $(VARIANT)
TRACE_REFERENCE_NAME ?= reference
TRACE_ROW_INDEX := $(TRACE_OUT)/row_index
TRACE_ROW_SEGMENTS := $(TRACE_ROW_INDEX)/segments.txt

trace-row-index:
	@$(call trace-need,$(foreach side,$(TRACE_BUILD) $(TRACE_REFERENCE),$(side)/flow/final.def \
	    $(side)/floorplan/floorplan.json $(foreach step,6_final $(TRACE_STEPS),$(side)/$(TRACE_RESULTS)/$(step).odb)))
	mkdir -p $(TRACE_ROW_INDEX)
	python3 -B flow/trace.py segments --only '$(TRACE_SEGMENT)' $(TRACE_ROW_SEGMENTS)
	for step in 6_final $(TRACE_STEPS); do \
	  $(call trace-nets,$(TRACE_BUILD)/$(TRACE_RESULTS)/$$step.odb,$(TRACE_ROW_SEGMENTS),\
	      $(TRACE_ROW_INDEX)/layout_$$step.txt,TRACE_CELLS=1); \
	  $(call trace-nets,$(TRACE_REFERENCE)/$(TRACE_RESULTS)/$$step.odb,$(TRACE_ROW_SEGMENTS),\
	      $(TRACE_ROW_INDEX)/reference_$$step.txt,TRACE_CELLS=1); \
	done
	python3 -B flow/trace.py row-index --segment '$(TRACE_SEGMENT)' --out $(TRACE_ROW_INDEX) \
	    --layout $(TRACE_ROW_INDEX)/layout_6_final.txt $(TRACE_BUILD)/flow/final.def \
	        $(TRACE_BUILD)/floorplan/floorplan.json \
	    --reference $(TRACE_ROW_INDEX)/reference_6_final.txt $(TRACE_REFERENCE)/flow/final.def \
	        $(TRACE_REFERENCE)/floorplan/floorplan.json \
	    --names '$(TRACE_LAYOUT_NAME)' '$(TRACE_REFERENCE_NAME)' \
	    --bus-nets $(TRACE_BUILD)/checks/bus/bus_nets.csv $(TRACE_REFERENCE)/checks/bus/bus_nets.csv \
	    --stages-layout $(foreach step,$(TRACE_STEPS),$(step)=$(TRACE_ROW_INDEX)/layout_$(step).txt) \
	    --stages-reference $(foreach step,$(TRACE_STEPS),$(step)=$(TRACE_ROW_INDEX)/reference_$(step).txt)

# Global routing again from the clock tree's database, with the flow's own stage and
# settings, into the trace folder. The overflowed GCell edges of its last report are then
# traced to their layers, nets and bus segments, and compared with the build's own report.
TRACE_CONGESTION := $(TRACE_OUT)/congestion
TRACE_GRT := $(abspath $(TRACE_CONGESTION))/grt
TRACE_GRT_RESULTS := $(TRACE_GRT)/results/asap7/leveret/base
TRACE_GRT_REPORT := $(TRACE_GRT)/reports/asap7/leveret/base/congestion_post_recover_power.rpt
TRACE_REGION ?= key_3

# The flow's global route stage in the trace folder. This line calls make, so it runs even
# under make -n, and a dry run only prints it.
TRACE_GRT_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(TRACE_GRT) LEVERET_BUILD=$(abspath $(TRACE_BUILD)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES) \
    DONT_USE_CELLS='$(FLOW_DONT_USE)' do-5_1_grt

trace-congestion:
	@$(call trace-need,$(TRACE_BUILD)/$(TRACE_RESULTS)/4_cts.odb $(TRACE_BUILD)/$(TRACE_RESULTS)/4_cts.sdc \
	    $(TRACE_BUILD)/floorplan/floorplan.mk $(TRACE_BUILD)/floorplan/floorplan.json \
	    $(TRACE_BUILD)/$(TRACE_REPORTS)/congestion_post_recover_power.rpt \
	    $(foreach step,$(TRACE_STEPS),$(TRACE_BUILD)/$(TRACE_RESULTS)/$(step).odb))
	rm -rf $(TRACE_GRT)
	mkdir -p $(TRACE_GRT_RESULTS)
	cp $(TRACE_BUILD)/$(TRACE_RESULTS)/4_cts.odb $(TRACE_BUILD)/$(TRACE_RESULTS)/4_cts.sdc $(TRACE_GRT_RESULTS)/
	$(if $(DRY_RUN),echo "$(TRACE_GRT_RUN)",$(TRACE_GRT_RUN) > $(TRACE_GRT)/grt.log 2>&1 || \
	    { tail -20 $(TRACE_GRT)/grt.log; exit 1; })
	python3 -B flow/trace.py segments $(TRACE_CONGESTION)/segments.txt
	: > $(TRACE_CONGESTION)/no_segments.txt
	python3 -B flow/trace.py congestion-nets --report $(TRACE_GRT_REPORT) --guides $(TRACE_GRT_RESULTS)/route.guide \
	    --floorplan $(TRACE_BUILD)/floorplan/floorplan.json --area-region $(TRACE_REGION) --out $(TRACE_CONGESTION)/nets.txt
	$(call trace-nets,$(TRACE_GRT_RESULTS)/5_1_grt.odb,$(TRACE_CONGESTION)/segments.txt,\
	    $(TRACE_CONGESTION)/grt_nets.txt,TRACE_NETS=$(TRACE_CONGESTION)/nets.txt TRACE_CELLS=1)
	for step in $(TRACE_STEPS); do \
	  $(call trace-nets,$(TRACE_BUILD)/$(TRACE_RESULTS)/$$step.odb,$(TRACE_CONGESTION)/no_segments.txt,\
	      $(TRACE_CONGESTION)/cells_$$step.txt,TRACE_CELLS=1); \
	done
	python3 -B flow/trace.py congestion --report $(TRACE_GRT_REPORT) --guides $(TRACE_GRT_RESULTS)/route.guide \
	    --nets $(TRACE_CONGESTION)/grt_nets.txt --floorplan $(TRACE_BUILD)/floorplan/floorplan.json \
	    --area-region $(TRACE_REGION) --compare $(TRACE_BUILD)/$(TRACE_REPORTS)/congestion_post_recover_power.rpt \
	    --first-report $(dir $(TRACE_GRT_REPORT))congestion.rpt \
	    --stages $(foreach step,$(TRACE_STEPS),$(step)=$(TRACE_CONGESTION)/cells_$(step).txt) --out $(TRACE_CONGESTION)

# The same edges' crossings over the full height, from the build's own global route, which
# also serves a route that left no edge over capacity, and the nets over a station region.
# The guides are written again from the stage's database, because the stage's route.guide
# is written before its segment repair changes nets.
# By default the root table's last GCell column of the large-table derivative (run r31).
TRACE_EDGES_X ?= 72.39 72.96
TRACE_CROSSINGS := $(TRACE_OUT)/crossings
# Another build's last congestion report, whose GCells are counted as well, such as that
# of release 1.6's layout built from its commit
TRACE_EDGES_REPORT ?=
TRACE_EDGES_ARGS = $(if $(TRACE_EDGES_REPORT),--edges-report $(TRACE_EDGES_REPORT))

trace-crossings:
	@$(call trace-need,$(TRACE_BUILD)/$(TRACE_RESULTS)/5_1_grt.odb \
	    $(TRACE_BUILD)/floorplan/floorplan.json $(TRACE_EDGES_REPORT))
	mkdir -p $(TRACE_CROSSINGS)
	TRACE_ODB=$(TRACE_BUILD)/$(TRACE_RESULTS)/5_1_grt.odb TRACE_GUIDES=$(TRACE_CROSSINGS)/route.guide \
	    $(PNR_EXE) -exit flow/trace_guides.tcl > $(TRACE_CROSSINGS)/guides.log 2>&1 || { tail -5 $(TRACE_CROSSINGS)/guides.log; exit 1; }
	python3 -B flow/trace.py segments $(TRACE_CROSSINGS)/segments.txt
	python3 -B flow/trace.py crossing-nets --guides $(TRACE_CROSSINGS)/route.guide --x $(TRACE_EDGES_X) \
	    --floorplan $(TRACE_BUILD)/floorplan/floorplan.json --area-region $(TRACE_REGION) $(TRACE_EDGES_ARGS) \
	    --out $(TRACE_CROSSINGS)/nets.txt
	$(call trace-nets,$(TRACE_BUILD)/$(TRACE_RESULTS)/5_1_grt.odb,$(TRACE_CROSSINGS)/segments.txt,\
	    $(TRACE_CROSSINGS)/grt_nets.txt,TRACE_NETS=$(TRACE_CROSSINGS)/nets.txt)
	python3 -B flow/trace.py crossings --guides $(TRACE_CROSSINGS)/route.guide --x $(TRACE_EDGES_X) \
	    --nets $(TRACE_CROSSINGS)/grt_nets.txt --floorplan $(TRACE_BUILD)/floorplan/floorplan.json \
	    --area-region $(TRACE_REGION) $(TRACE_EDGES_ARGS) --out $(TRACE_CROSSINGS)

# The west band when the lane widens into it at a fixed die, from the floorplan generator
# run into the trace folder with the lane and the band's density changed
TRACE_LANE_STEPS ?= 0 1 2 3 4 5 10 20

trace-west-band:
	@$(call trace-need,$(OUTLINE) $(TRACE_BUILD)/floorplan/floorplan.json $(TRACE_BUILD)/synth/leveret.v)
	python3 -B flow/trace.py west-band --outline $(OUTLINE) --floorplan $(TRACE_BUILD)/floorplan/floorplan.json \
	    --netlist $(TRACE_BUILD)/synth/leveret.v --steps $(TRACE_LANE_STEPS) --out $(TRACE_OUT)/west_band

# The clk and ring_clk trees level by level, sink group by sink group, after the clock tree
# stage (4_cts, placement estimates) or at the end (6_final, the extracted parasitics), and
# beside a reference build when TRACE_REFERENCE is given on the command line. With
# TRACE_POWER, sign-off's per-instance power of the build, each tree's cell power is summed.
TRACE_CLOCK_STAGE ?= 6_final
TRACE_POWER ?=
TRACE_CLOCKS := clk ring_clk
TRACE_CLOCK_DIR := $(TRACE_OUT)/clock
TRACE_CLOCK_REFERENCE := $(if $(filter file,$(origin TRACE_REFERENCE)),,$(TRACE_REFERENCE))

trace_clock_inputs = $(addprefix $(1)/$(TRACE_RESULTS)/$(TRACE_CLOCK_STAGE).,odb sdc $(if $(filter 6_final,$(TRACE_CLOCK_STAGE)),spef))

# $(1) build folder, $(2) clock, $(3) trace
define trace-clock-run
rm -f $(strip $(3)); $(LAYOUT_TCL_ENV) TRACE_CORNER=SS TRACE_ODB=$(1)/$(TRACE_RESULTS)/$(TRACE_CLOCK_STAGE).odb \
    TRACE_SDC=$(1)/$(TRACE_RESULTS)/$(TRACE_CLOCK_STAGE).sdc \
    TRACE_SPEF=$(if $(filter 6_final,$(TRACE_CLOCK_STAGE)),$(1)/$(TRACE_RESULTS)/6_final.spef) \
    TRACE_CLOCK=$(2) TRACE_REPORT=$(strip $(3)) $(PNR_EXE) -exit flow/trace_clock.tcl \
    > $(basename $(strip $(3))).log 2>&1 || { tail -5 $(basename $(strip $(3))).log; exit 1; }
endef

trace-clock:
	@$(if $(filter 4_cts 6_final,$(TRACE_CLOCK_STAGE)),,echo "trace: TRACE_CLOCK_STAGE is 4_cts or 6_final"; exit 1)
	@$(call trace-need,$(foreach side,$(TRACE_BUILD) $(TRACE_CLOCK_REFERENCE),$(call trace_clock_inputs,$(side))))
	mkdir -p $(TRACE_CLOCK_DIR)/build $(if $(TRACE_CLOCK_REFERENCE),$(TRACE_CLOCK_DIR)/reference)
	for clock in $(TRACE_CLOCKS); do \
	  $(call trace-clock-run,$(TRACE_BUILD),$$clock,$(TRACE_CLOCK_DIR)/build/$$clock.txt); \
	done
	$(if $(TRACE_CLOCK_REFERENCE),for clock in $(TRACE_CLOCKS); do \
	  $(call trace-clock-run,$(TRACE_CLOCK_REFERENCE),$$clock,$(TRACE_CLOCK_DIR)/reference/$$clock.txt); \
	done)
	python3 -B flow/trace_clock.py --traces $(TRACE_CLOCK_DIR)/build --name '$(TRACE_LAYOUT_NAME)' \
	    --folder $(TRACE_BUILD) --clocks $(TRACE_CLOCKS) --stage $(TRACE_CLOCK_STAGE) --out $(TRACE_CLOCK_DIR)/report.rst \
	    $(if $(TRACE_POWER),--power $(TRACE_POWER)) \
	    $(if $(TRACE_CLOCK_REFERENCE),--reference-traces $(TRACE_CLOCK_DIR)/reference \
	        --reference-name '$(TRACE_REFERENCE_NAME)' --reference-folder $(TRACE_CLOCK_REFERENCE))

.PHONY: trace-row-index trace-congestion trace-crossings trace-west-band trace-clock

# Stage times of finished build folders, from the flow's stage logs and the command and log
# files of each sign-off tool run in BUILD/signoff, for a run record. The folders default to
# the release run's full builds, whose sign-off folders also hold the metal-only changes',
# the rebuilds of release 1.3 that those changes start from, and the derivatives.
STAGE_BUILDS ?= build build/g1333 $(wildcard build/base13/g1125/build build/base13/g1333/build/g1333) build/compact build/large
STAGE_TIMES_OUT ?= build/stage_times.rst

stage-times:
	python3 -B flow/stage_times.py $(STAGE_BUILDS) --out $(STAGE_TIMES_OUT)

.PHONY: stage-times

# Hand-off views in the build folder. Each grade's come from the database of the release
# 1.4 metal-only change, the masks that chip integration receives, and the derivative's
# from its own full build.

HANDOFF := $(BUILD)/handoff
ifeq ($(VARIANT),base)
HANDOFF_ODB := $(METAL_RESULTS)/6_final.odb
HANDOFF_GDS := $(METAL_RESULTS)/6_final.gds
HANDOFF_VERILOG := $(METAL_DIR)/final.v
else
HANDOFF_ODB := $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS := $(FLOW_RESULTS)/6_final.gds
HANDOFF_VERILOG := $(FLOW_WORK)/final.v

$(FLOW_WORK)/final.v: $(FLOW_WORK)/final.def
endif

$(HANDOFF)/leveret.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/leveret.v: $(HANDOFF_VERILOG)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/leveret.spef: $(HANDOFF_ODB) flow/handoff_views.tcl
	mkdir -p $(@D)
	LAYOUT_ODB=$< HANDOFF_DIR=$(@D) $(LAYOUT_TCL_ENV) \
	    $(PNR_EXE) -exit flow/handoff_views.tcl > $(@D)/views.log 2>&1 || (tail -20 $(@D)/views.log; exit 1)

$(HANDOFF)/leveret.lef: $(HANDOFF)/leveret.spef

# Each mode's constraints, written in a session of their own
$(HANDOFF)/leveret_%.sdc: $(HANDOFF_ODB) $(HANDOFF)/leveret.spef constraints/leveret_%.sdc flow/handoff_sdc.tcl
	LAYOUT_ODB=$< LAYOUT_SPEF=$(HANDOFF)/leveret.spef LAYOUT_SDC=constraints/leveret_$*.sdc MODE_SDC=$@ \
	    $(LAYOUT_TCL_ENV) $(PNR_EXE) -exit flow/handoff_sdc.tcl > $(@D)/sdc_$*.log 2>&1 || (tail -20 $(@D)/sdc_$*.log; exit 1)

$(HANDOFF)/model.sdc: constraints/leveret_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/leveret_%.lib: $(HANDOFF_ODB) $(HANDOFF)/leveret.spef $(HANDOFF)/model.sdc flow/handoff_model.tcl
	LAYOUT_ODB=$< LAYOUT_SPEF=$(HANDOFF)/leveret.spef LAYOUT_SDC=$(HANDOFF)/model.sdc CORNER_NAME=$* MODEL_LIB=$@ \
	    $(LAYOUT_TCL_ENV) $(PNR_EXE) -exit flow/handoff_model.tcl > $(@D)/model_$*.log 2>&1 || (tail -20 $(@D)/model_$*.log; exit 1)

# Clock insertion delay of each clock as the timing models give it
$(HANDOFF)/insertion.txt: $(HANDOFF)/leveret_SS.lib $(HANDOFF)/leveret_FF.lib flow/handoff_insertion.py
	python3 flow/handoff_insertion.py $(HANDOFF)/leveret_SS.lib $(HANDOFF)/leveret_FF.lib > $@

handoff: $(addprefix $(HANDOFF)/leveret,.gds .lef .v .spef _func.sdc _shift.sdc _SS.lib _FF.lib) $(HANDOFF)/insertion.txt

.PHONY: handoff

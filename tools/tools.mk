# Tool commands and the synthesis and equivalence rules, included by the top Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 4

# The flow's OPENROAD_EXE, which the flow rules take as PNR_EXE
PNR_EXE = $(shell command -v $(LAYPNR))

# Clock tree options of the place-and-route tool: its builder spends skew on
# timing unless the skew is bounded
PNR_CTS_ARGS ?= -max_skew 20 -buf_list {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Clock tree styles that an outline file may name (its clock_tree_style), each with the
# builder's own options, which the clock tree stage appends to PNR_CTS_ARGS. entry_leaves
# aims the leaves at 0.75 of the libraries' pace, 46.9 ps at SS, which one leaf over a
# root entry's 53 registers meets (tools/README.rst, "Clock tree styles").
PNR_CTS_STYLES := entry_leaves
PNR_CTS_STYLE_entry_leaves := -load_ratio 0.75

# Setup repair of a bus segment after global route, with the tool's own options
# (flow/segment_repair.tcl sources it)
export PNR_SEGMENT_REPAIR_TCL ?= $(CURDIR)/tools/segment_repair.tcl

# A clock's tree built again on its own after the shared build, with every other clock's nets
# left out (flow/own_clock_trees.tcl sources it), and the builder's options without a style
export PNR_OWN_TREE_TCL ?= $(CURDIR)/tools/own_clock_tree.tcl
export PNR_OWN_TREE_ARGS := $(PNR_CTS_ARGS)

# Length bounds that route the named nets first (flow/global_route_setup.tcl sources it)
export PNR_NET_LENGTH_TCL ?= $(CURDIR)/tools/net_length.tcl

# Per-net layer ranges for the bus plan. OpenROAD has no such command, so the
# layout scripts pick the nets and this hook applies the layers.
export PNR_NET_LAYERS_TCL ?= $(CURDIR)/tools/net_layers.tcl

ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_GROUPS := AO INVBUF OA SEQ SIMPLE
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,$(LIB_GROUPS),$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
             $(ASAP7_DIR)/lib/NLDM/$(LEVERET_MACRO).lib

# Synthesis, with the variant's macro and defines
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/leveret.v
SYNTH_ENV = SYNTH_THREADS=$(TOOL_THREADS) SYNTH_MACRO=$(LEVERET_MACRO) SYNTH_DEFINES='$(RTL_DEFINES)'

$(SYNTH_NETLIST): tools/synth.tcl constraints/leveret_func.sdc $(DESIGN_FILE) $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-04[0-6]|PROOF-001" $(SYNTH_DIR)/synth.log

# Trial sizes: BUILD/synth/sizes/N/leveret.v synthesizes a copy of the package with ENTRIES = N
$(SYNTH_DIR)/sizes/%/leveret.v: tools/synth.tcl constraints/leveret_func.sdc $(DESIGN_FILE) $(RTL_FILES)
	mkdir -p $(@D)
	sed -E 's/(localparam int ENTRIES = )[0-9]+;/\1$*;/' rtl/lpm_pkg.sv > $(@D)/lpm_pkg.sv
	grep -q "ENTRIES = $*;" $(@D)/lpm_pkg.sv
	$(SYNTH_ENV) $(GATESYN) tools/synth.tcl $(@D) $(@D)/lpm_pkg.sv $(filter-out rtl/lpm_pkg.sv,$(RTL_FILES)) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	grep -E "FLOW-04[0-6]" $(@D)/synth.log

# Equivalence of a netlist with the RTL, scan held off. The checker refuses inputs in its own folder
# and paths through links, so it runs in the real folder with its inputs one level below.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_DIR := $(BUILD)/equiv
EQUIV_WALL_S ?= 3600

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/report.json
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top leveret $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -D ,$(RTL_DEFINES)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || (tail -30 $(EQUIV_DIR)/ref.log; exit 1)
	python3 tools/remove_ports.py scan_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/leveret.v
	if [ -d $(EQUIV_HINTS) ]; then cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages; fi
	python3 tools/equiv_job.py $(EQUIV_DIR)/in $(EQUIV_WALL_S) $(TOOL_THREADS) $(SLOW_LIBS) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; exit $$status

.PHONY: equiv

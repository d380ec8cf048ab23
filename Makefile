# Leveret-LPM build: RTL to GDS, hand-off views and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := place

# Set under make -n. A recipe line that calls make runs even then, so the rest of such a
# line must only print in a dry run.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

# Speed grade: 1125 (the base, 889 ps, in build/) or 1333 (750 ps, in build/g1333/).
# The constraints, the flow's grade settings and the checks read CORE_PERIOD in ps.
GRADE ?= 1125
CORE_PERIOD_1125 := 889
CORE_PERIOD_1333 := 750
export CORE_PERIOD := $(CORE_PERIOD_$(GRADE))
ifeq ($(CORE_PERIOD),)
$(error unknown speed grade $(GRADE))
endif
export LEVERET_GRADE := $(GRADE)

# Variant: base, in release 1.0's outline, compact, the area-reduced derivative of the
# 1.125 GHz grade in build/compact/, or large, the large-table derivative of the same grade
# in build/large/. The outline file holds the variant's floorplan settings, and the design
# file its RTL, defines and macro.
VARIANT ?= base
ifneq ($(filter compact large,$(VARIANT)),)
ifneq ($(GRADE),1125)
$(error the $(VARIANT) variant is made at 1.125 GHz only)
endif
endif
ifeq ($(VARIANT),compact)
BUILD := build/compact
OUTLINE := floorplan/compact.json
DESIGN_FILE := design.json
else ifeq ($(VARIANT),large)
BUILD := build/large
OUTLINE := floorplan/large.json
DESIGN_FILE := designs/leveret_large.json
else ifeq ($(VARIANT),base)
BUILD := build$(if $(filter-out 1125,$(GRADE)),/g$(GRADE))
OUTLINE := floorplan/outline.json
DESIGN_FILE := design.json
else
$(error unknown variant $(VARIANT))
endif
export LEVERET_VARIANT := $(VARIANT)
export LEVERET_BUILD := $(CURDIR)/$(BUILD)
SIGNOFF_OUT := $(BUILD)/signoff

# RTL files, defines and the bucket macro, from the variant's design file. The checks read
# the same file through LEVERET_DESIGN, and the layout scripts take the macro's name from
# LEVERET_MACRO.
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2], [])))' $(DESIGN_FILE) $(1))
RTL_FILES := $(call design_list,files)
RTL_DEFINES := $(call design_list,defines)
export LEVERET_DESIGN := $(DESIGN_FILE)
export LEVERET_MACRO := $(call design_list,macros)
ifneq ($(words $(LEVERET_MACRO)),1)
$(error $(DESIGN_FILE) names $(words $(LEVERET_MACRO)) macros, not one)
endif

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
include flow/eco.mk
include flow/metal_eco.mk
include flow/handoff.mk
include flow/trace.mk

SIGNOFF_CONFIG_1125 := signoff/leveret.toml
SIGNOFF_CONFIG_1333 := signoff/leveret_1333.toml
SIGNOFF_CONFIG_compact := signoff/leveret_compact.toml
SIGNOFF_CONFIG_large := signoff/leveret_large.toml
SIGNOFF_CONFIG := $(or $(SIGNOFF_CONFIG_$(VARIANT)),$(SIGNOFF_CONFIG_$(GRADE)))

# Bench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed design
early: $(FLOW_WORK)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early

# Equivalence of the placed, scan-stitched netlist with the RTL
equiv-placed: $(FLOW_WORK)/placed.v
	$(MAKE) equiv EQUIV_NETLIST=$<

# What every landing runs; a failed step fails the whole run. mutant-cases holds the bench
# to every recorded mutant, the discard change's among them, since the drawn mutants may
# miss its few lines. Steps named g1333-TARGET make TARGET for the 1.333 GHz grade in its
# own build folder, compact-TARGET for the area-reduced derivative and large-TARGET for the
# large-table derivative in theirs.
CI_STEPS_base := function mutant-cases place placement-check check-spares check-bus check-exceptions equiv-placed early
CI_STEPS_g1333 := $(addprefix g1333-,bench place placement-check check-spares check-bus equiv-placed early)
CI_STEPS_compact := $(addprefix compact-,place placement-check check-spares check-bus equiv-placed early)
CI_STEPS_large := $(addprefix large-,function place placement-check check-spares check-bus equiv-placed early)
CI_GROUPS := base g1333 compact large
CI_STEPS := $(foreach group,$(CI_GROUPS),$(CI_STEPS_$(group)))

# The four layouts' steps run as four groups side by side, each at its own pinned thread
# count, because one after another they take over 20 minutes. Each group writes its log to
# build/ci/GROUP.log, and its failed steps are listed at the end. The groups start from the
# shell, not from make -j, because the flow's own makefile breaks under a job server.
CI_THREADS := 4
CI_LOG := build/ci

# A dry run prints each step's commands, group after group, and neither clears the logs
# nor counts the steps
ifdef DRY_RUN
ci:
	@status=0; \
	for group in $(CI_GROUPS); do $(MAKE) --no-print-directory ci-group-$$group || status=1; done; \
	exit $$status

ci-group-%:
	@status=0; \
	for step in $(CI_STEPS_$*); do \
	  echo "step $$step"; \
	  $(MAKE) --no-print-directory FLOW_CORES=$(CI_THREADS) TOOL_THREADS=$(CI_THREADS) $$step || { echo "step $$step: dry run failed"; status=1; }; \
	done; \
	exit $$status
else
ci:
	@rm -rf $(CI_LOG); mkdir -p $(CI_LOG); \
	for group in $(CI_GROUPS); do $(MAKE) --no-print-directory ci-group-$$group & done; wait; \
	passed=$$(cat $(CI_LOG)/*.passed | wc -l); failed=$$(cat $(CI_LOG)/*.failed | wc -l); \
	for step in $$(cat $(CI_LOG)/*.failed); do echo "step failed: $$step"; done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_STEPS))

ci-group-%:
	@: > $(CI_LOG)/$*.passed; : > $(CI_LOG)/$*.failed; \
	for step in $(CI_STEPS_$*); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory FLOW_CORES=$(CI_THREADS) TOOL_THREADS=$(CI_THREADS) $$step >> $(CI_LOG)/$*.log 2>&1; then \
	    echo $$step >> $(CI_LOG)/$*.passed; result=passed; \
	  else \
	    echo $$step >> $(CI_LOG)/$*.failed; result=failed; tail -40 $(CI_LOG)/$*.log; \
	  fi; \
	  echo "$$step $$result in $$(( $$(date +%s) - start )) s"; \
	done
endif

g1333-%:
	$(MAKE) --no-print-directory GRADE=1333 $*

compact-%:
	$(MAKE) --no-print-directory VARIANT=compact $*

large-%:
	$(MAKE) --no-print-directory VARIANT=large $*

# Whole sign-off from a clean tree, grade by grade: release 1.3 rebuilt and checked, the
# release 1.4 metal-only change on it with its sign-off, own checks, spare check and mask
# list, the full build of the 1.4 RTL with the same, and the hand-off views from the
# metal-only change. Each [frozen] table starts from the grade's checked release 1.3 DEF,
# whose pins release 1.3 held to release 1.0's. The area-reduced and the large-table
# derivatives follow, each with its own full build, sign-off and hand-off views. Both take
# their [frozen] ports and pin order from the 1.125 GHz full build. SIGNOFF_ARGS=--record renews
# runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=

# The legs below start the sign-off command on a line that calls make, so a dry run echoes it
SIGNOFF_RUN = $(if $(DRY_RUN),echo )signoff run

# Recorded layouts and netlists against their checksums: release 1.5's four routed DEFs of
# the base part in run r27 (both grades' metal-only changes and full builds), the four
# netlists that release 1.6 synthesizes in run r30, which later releases leave unchanged,
# the area-reduced derivative's routed DEF of release 1.9 in run r35, and the large-table
# derivative's of release 1.10 in run r38. The records are read on
# every call, so these targets leave no stamp. A derivative checks its [frozen] start
# (signoff/leveret_compact.toml, signoff/leveret_large.toml), the 1.125 GHz full build,
# which the grade's leg has made by then. No rule of the variant makes that DEF, so a
# missing one fails the check.
RELEASE15_RECORD := runs/r27.rst
RELEASE16_RECORD := runs/r30.rst
RELEASE_COMPACT_RECORD := runs/r35.rst
RELEASE_LARGE_RECORD := runs/r38.rst
ifeq ($(VARIANT),base)
RELEASE_FULL_DEF ?= $(FLOW_WORK)/final.def
NETLIST_PART := base $(GRADE)
else
RELEASE_FULL_DEF ?= $(CURDIR)/build/flow/final.def
NETLIST_PART := $(VARIANT)
endif
RELEASE_METAL_DEF ?= $(METAL_DIR)/final.def

# $(1) the record, $(2) its key, $(3) the file
define compare-checksum
expected=$$(grep -o -E '$(subst .,\.,$(2)) sha256 [0-9a-f]{64}\b' $(1) | awk '{print $$NF}'); \
actual=$$(sha256sum $(3) | awk '{print $$1}'); \
echo "$(2), $(3): record $${expected:-missing}, rebuilt $${actual:-missing}"; \
test -n "$$expected" && test "$$expected" = "$$actual"
endef

release-full-checksum: $(RELEASE_FULL_DEF)
	$(call compare-checksum,$(RELEASE15_RECORD),release 1.5 full $(GRADE) routed DEF,$<)

release-metal-checksum: $(RELEASE_METAL_DEF)
	$(call compare-checksum,$(RELEASE15_RECORD),release 1.5 metal $(GRADE) routed DEF,$<)

# Each derivative's own layout, as released
release-compact-checksum: $(FLOW_WORK)/final.def
	$(call compare-checksum,$(RELEASE_COMPACT_RECORD),release 1.9 compact routed DEF,$<)

release-large-checksum: $(FLOW_WORK)/final.def
	$(call compare-checksum,$(RELEASE_LARGE_RECORD),release 1.10 large routed DEF,$<)

ifneq ($(filter release-compact-checksum,$(MAKECMDGOALS)),)
ifneq ($(VARIANT),compact)
$(error release-compact-checksum checks VARIANT=compact)
endif
endif
ifneq ($(filter release-large-checksum,$(MAKECMDGOALS)),)
ifneq ($(VARIANT),large)
$(error release-large-checksum checks VARIANT=large)
endif
endif

# The part's synthesized netlist, as release 1.6 made it
netlist-checksum: $(SYNTH_NETLIST)
	$(call compare-checksum,$(RELEASE16_RECORD),release 1.6 netlist $(NETLIST_PART),$<)

# A full build's sign-off: signoff-grade for the two grades, which also need release 1.3
# rebuilt and checked, and signoff-variant for a derivative
FULL_BUILD_NEEDS := $(if $(filter base,$(VARIANT)),$(METAL_DIR)/base.checked)

signoff-grade signoff-variant: final $(FULL_BUILD_NEEDS)
	status=0; \
	$(MAKE) --no-print-directory release-full-checksum || status=1; \
	$(if $(filter-out base,$(VARIANT)),$(MAKE) --no-print-directory release-$(VARIANT)-checksum || status=1;) \
	$(MAKE) --no-print-directory netlist-checksum || status=1; \
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/leveret || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory check-spares SPARES_DESIGN=$(FLOW_WORK)/final.def SPARES_STAGE=routed || status=1; \
	$(if $(filter-out base,$(VARIANT)),$(MAKE) --no-print-directory placement-check PLACEMENT_DEF=$(FLOW_WORK)/final.def \
	    PLACEMENT_STAGE=routed || status=1;) \
	$(MAKE) --no-print-directory path-groups || status=1; \
	$(MAKE) --no-print-directory check-cases || status=1; \
	exit $$status

ifeq ($(VARIANT),base)
ifneq ($(filter signoff-variant,$(MAKECMDGOALS)),)
$(error signoff-variant signs off a derivative, such as VARIANT=compact)
endif
else ifneq ($(filter signoff-grade metal-signoff,$(MAKECMDGOALS)),)
$(error signoff-grade and metal-signoff are release 1.4's legs, and VARIANT=$(VARIANT) signs off with signoff-variant)
endif

# The metal-only change: sign-off, the own checks on its database, the spare check with
# the change's record, and the timing of every changed net
metal-signoff: metal-eco
	status=0; \
	$(MAKE) --no-print-directory release-metal-checksum || status=1; \
	$(SIGNOFF_RUN) $(METAL_CONFIG) $(SIGNOFF_ARGS) --out $(METAL_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory checks SCAN_NETLIST=$(METAL_DIR)/final.v RESET_NETLIST=$(METAL_DIR)/final.v \
	    BUS_DESIGN=$(METAL_DIR)/final.def BUS_SPEF=$(METAL_RESULTS)/6_final.spef CELLS_DESIGN=$(METAL_DIR)/final.def \
	    EXCEPTIONS_NETLIST=$(METAL_DIR)/final.v CHECKS_WORK=$(METAL_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory check-spares SPARES_DESIGN=$(CURDIR)/$(METAL_DIR)/final.def SPARES_STAGE=routed \
	    SPARES_ECO_RECORD=$(METAL_DIR)/record.txt SPARES_TABLE=$(METAL_DIR)/spares.rst \
	    FLOORPLAN_OUT=$(METAL_BASE_BUILD)/floorplan FLOW_REPORTS=$(CURDIR)/$(METAL_BASE_BUILD)/flow/reports || status=1; \
	$(MAKE) --no-print-directory metal-nets || status=1; \
	exit $$status

# A dry run writes nothing, so the files that one step of a leg leaves for the next without
# a rule of their own are taken as made, and the later steps still print their commands
ifdef DRY_RUN
$(SIGNOFF_PARASITICS)/%.spef:
	@echo "$@ is written by the sign-off run"

$(METAL_SIGNOFF_OUT)/parasitics/%.spef:
	@echo "$@ is written by the sign-off run"

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.odb

$(CURDIR)/$(METAL_DIR)/final.def: $(METAL_DIR)/final.def

ifneq ($(VARIANT),base)
$(RELEASE_FULL_DEF):
	@echo "$@ is written by the 1.125 GHz full build"
endif
endif

signoff:
	status=0; \
	for grade in 1125 1333; do \
	  $(MAKE) --no-print-directory GRADE=$$grade signoff-grade || status=1; \
	  $(MAKE) --no-print-directory GRADE=$$grade metal-signoff || status=1; \
	  $(MAKE) --no-print-directory GRADE=$$grade handoff || status=1; \
	done; \
	for variant in compact large; do \
	  $(MAKE) --no-print-directory VARIANT=$$variant signoff-variant || status=1; \
	  $(MAKE) --no-print-directory VARIANT=$$variant handoff || status=1; \
	done; \
	exit $$status

.PHONY: bench function early equiv-placed ci signoff signoff-grade signoff-variant metal-signoff \
    release-full-checksum release-metal-checksum release-compact-checksum \
    release-large-checksum netlist-checksum

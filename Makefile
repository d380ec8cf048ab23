# Leveret-LPM build: RTL to GDS, hand-off views and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := place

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
BUILD := build$(if $(filter-out 1125,$(GRADE)),/g$(GRADE))
export LEVERET_BUILD := $(CURDIR)/$(BUILD)
SIGNOFF_OUT := $(BUILD)/signoff

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
include flow/eco.mk
include flow/handoff.mk

SIGNOFF_CONFIG_1125 := signoff/leveret.toml
SIGNOFF_CONFIG_1333 := signoff/leveret_1333.toml
SIGNOFF_CONFIG := $(SIGNOFF_CONFIG_$(GRADE))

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

# What every landing runs; a failed step fails the whole run. Steps named g1333-TARGET
# make TARGET for the 1.333 GHz grade in its own build folder.
CI_STEPS := function place placement-check check-spares check-bus check-exceptions equiv-placed early \
    g1333-bench g1333-place g1333-placement-check g1333-check-spares g1333-check-bus g1333-equiv-placed g1333-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

g1333-%:
	$(MAKE) --no-print-directory GRADE=1333 $*

# Whole sign-off from a clean tree: the release 1.1 ECO on the rebuilt release 1.0, the
# full build of each grade with its sign-off, own checks, spare check and worst paths, and the
# hand-off views of both grades. Each grade's [frozen] table compares its pins with the
# rebuilt release 1.0. SIGNOFF_ARGS=--record renews runs/signoff.csv after a
# change that moves the main figures.
SIGNOFF_ARGS ?=

signoff-grade: final $(ECO_DIR)/release_1.0.checked
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/leveret || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory check-spares SPARES_DESIGN=$(FLOW_WORK)/final.def SPARES_STAGE=routed || status=1; \
	$(MAKE) --no-print-directory path-groups || status=1; \
	exit $$status

signoff: eco
	status=0; \
	$(MAKE) --no-print-directory GRADE=1125 signoff-grade || status=1; \
	$(MAKE) --no-print-directory GRADE=1333 signoff-grade || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory GRADE=1125 handoff || status=1; \
	$(MAKE) --no-print-directory GRADE=1333 handoff || status=1; \
	exit $$status

.PHONY: bench function early equiv-placed ci signoff signoff-grade

# Leveret-LPM build: RTL to GDS, hand-off views and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
include flow/eco.mk
include flow/handoff.mk

SIGNOFF_CONFIG := signoff/leveret.toml
SIGNOFF_OUT := build/signoff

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

# What every landing runs; a failed step fails the whole run
CI_STEPS := function place placement-check check-bus check-exceptions equiv-placed early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off from a clean tree: the full build of the current RTL, the release 1.1
# ECO on the rebuilt release 1.0, and the hand-off views of the ECO's layout.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=

signoff: final eco handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/leveret || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory path-groups || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

.PHONY: bench function early equiv-placed ci signoff

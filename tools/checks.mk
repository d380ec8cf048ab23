# The project's own checks, beyond what the sign-off command runs

POPPY ?= poppy
LAYPNR ?= laypnr
CHECKS_WORK ?= $(BUILD)/checks
CHECK_SEED ?= 1

# Designs under check: the placed and stitched layout now, the final one once it is routed
SCAN_NETLIST ?= $(BUILD)/flow/placed.v
RESET_NETLIST ?= $(BUILD)/synth/leveret.v
BUS_DESIGN ?= $(BUILD)/flow/placed.def
BUS_SPEF ?=
CELLS_DESIGN ?= $(BUILD)/flow/placed.def
EXCEPTIONS_NETLIST ?= $(BUILD)/flow/placed.v
CELLS_MAX_UTILIZATION ?=

# Four-state simulation, with the file list, bench top, seed and plusargs filled in by the scripts
CHECK_SIMULATOR = $(POPPY) sim -f {files} --top {top} --seed {seed} --threads 4 {plusargs}
# The timer session reads OpenROAD's Tcl, which the layout tool takes as it is
CHECK_STA = $(LAYPNR) -exit -no_init
# The exceptions check needs OpenSTA's path queries, so it runs in the open timer
CHECK_TIMER = sta -exit -no_init
EXCEPTION_MODES = --mode func=constraints/leveret_func.sdc --mode shift=constraints/leveret_shift.sdc

check-scan:
	python3 -B checks/scan_shift/scan_shift.py $(SCAN_NETLIST) --seed $(CHECK_SEED) \
	    --simulator '$(CHECK_SIMULATOR)' --workdir $(CHECKS_WORK)/scan

check-reset:
	python3 -B checks/reset_xcheck/reset_xcheck.py --rtl --seed $(CHECK_SEED) \
	    --simulator '$(CHECK_SIMULATOR)' --workdir $(CHECKS_WORK)/reset_rtl
	python3 -B checks/reset_xcheck/reset_xcheck.py --netlist $(RESET_NETLIST) --seed $(CHECK_SEED) \
	    --simulator '$(CHECK_SIMULATOR)' --workdir $(CHECKS_WORK)/reset_netlist

check-bus:
	python3 -B checks/bus_slack.py $(BUS_DESIGN) $(if $(BUS_SPEF),--spef $(BUS_SPEF)) \
	    --sta '$(CHECK_STA)' --workdir $(CHECKS_WORK)/bus

check-cells:
	python3 -B checks/cell_mix.py $(CELLS_DESIGN) $(if $(CELLS_MAX_UTILIZATION),--max-utilization $(CELLS_MAX_UTILIZATION))

check-exceptions:
	python3 -B checks/exceptions/exceptions.py $(EXCEPTIONS_NETLIST) $(EXCEPTION_MODES) \
	    --sta '$(CHECK_TIMER)' --workdir $(CHECKS_WORK)/exceptions

# The bench must fail on every recorded mutant of the RTL. The mutants in mutants_base
# break rules that hold for the base part alone, such as COMMAND bit 7 being ignored,
# which the large-table derivative decodes, so they run only where LEVERET_LARGE is unset.
MUTANT_PATCHES := $(sort $(wildcard tests/cases/mutants/*.patch)) \
    $(if $(filter LEVERET_LARGE,$(RTL_DEFINES)),,$(sort $(wildcard tests/cases/mutants_base/*.patch)))

mutant-cases:
	python3 -B checks/mutant_cases.py $(MUTANT_PATCHES) --seed $(CHECK_SEED) \
	    --simulator '$(CHECK_SIMULATOR)' --workdir $(CHECKS_WORK)/mutant_cases

# Every check runs even when an earlier one fails, and the target fails if any did
OWN_CHECKS := check-scan check-reset check-bus check-cells check-exceptions mutant-cases

checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# After a full run, on the routed design
own-checks:
	$(MAKE) --no-print-directory checks SCAN_NETLIST=$(BUILD)/flow/final.v RESET_NETLIST=$(BUILD)/flow/final.v \
	    BUS_DESIGN=$(BUILD)/flow/final.def BUS_SPEF=$(FLOW_RESULTS)/6_final.spef CELLS_DESIGN=$(BUILD)/flow/final.def \
	    EXCEPTIONS_NETLIST=$(BUILD)/flow/final.v

# Inputs that each check must refuse, made from the routed design that make signoff leaves.
# Exit status 1 is a miss and 2 a check that could not run. The small placement case is
# drawn with the base part's macro, so it reads the base design file in every variant.
CASES_NETLIST ?= $(BUILD)/flow/final.v
CASES_DESIGN ?= $(BUILD)/flow/final.def
CASES_GDS ?= $(BUILD)/flow/final.gds
SPARE_CASE_CHECK = python3 -B checks/spare_check.py --floorplan $(FLOORPLAN_OUT)/floorplan.json --stage routed \
    --inserted $(FLOW_REPORTS)/asap7/leveret/base/spare_cells.txt

check-cases: $(FLOW_WORK)/placed.def
	mkdir -p $(CHECKS_WORK)/cases
	python3 -B tests/cases/check_scan_break.py $(CASES_NETLIST) $(CHECKS_WORK)/cases/scan_broken.v
	python3 -B checks/scan_shift/scan_shift.py $(CHECKS_WORK)/cases/scan_broken.v \
	    --simulator '$(CHECK_SIMULATOR)' --workdir $(CHECKS_WORK)/cases/scan; test $$? -eq 1
	python3 -B tests/cases/check_reset_drop.py rtl/lpm_writer.sv collision_q $(CHECKS_WORK)/cases/lpm_writer.sv
	python3 -B checks/reset_xcheck/reset_xcheck.py --rtl --replace rtl/lpm_writer.sv=$(CHECKS_WORK)/cases/lpm_writer.sv \
	    --simulator '$(CHECK_SIMULATOR)' --workdir $(CHECKS_WORK)/cases/reset; test $$? -eq 1
	python3 -B tests/cases/check_bus_clock.py constraints/leveret_func.sdc 600 $(CHECKS_WORK)/cases/fast_clock.sdc
	python3 -B checks/bus_slack.py $(CASES_DESIGN) --sdc $(CHECKS_WORK)/cases/fast_clock.sdc \
	    --sta '$(CHECK_STA)' --workdir $(CHECKS_WORK)/cases/bus; test $$? -eq 1
	python3 -B tests/cases/check_cells_slvt.py $(CASES_DESIGN) 30 $(CHECKS_WORK)/cases/slvt$(suffix $(CASES_DESIGN))
	python3 -B checks/cell_mix.py $(CHECKS_WORK)/cases/slvt$(suffix $(CASES_DESIGN)); test $$? -eq 1
	python3 -B tests/cases/check_exception_widen.py constraints/leveret_func.sdc $(CHECKS_WORK)/cases/widened.sdc
	python3 -B checks/exceptions/exceptions.py $(CASES_NETLIST) --mode func=$(CHECKS_WORK)/cases/widened.sdc \
	    --sta '$(CHECK_TIMER)' --workdir $(CHECKS_WORK)/cases/exceptions; test $$? -eq 1
	python3 -B checks/mutant_cases.py tests/cases/mutants_bad/*.patch \
	    --simulator '$(CHECK_SIMULATOR)' --workdir $(CHECKS_WORK)/cases/mutants; test $$? -eq 1
	for case in short loaded reach rail chain tie; do \
	  python3 -B tests/cases/check_spare_break.py $(CASES_DESIGN) $(FLOORPLAN_OUT)/floorplan.json $$case \
	      $(CHECKS_WORK)/cases/spare_$$case.def || exit 2; \
	  $(SPARE_CASE_CHECK) $(CHECKS_WORK)/cases/spare_$$case.def; test $$? -eq 1 || exit 1; \
	done
	python3 -B tests/cases/check_spare_break.py $(CASES_DESIGN) $(FLOORPLAN_OUT)/floorplan.json eco \
	    $(CHECKS_WORK)/cases/spare_eco.def --record $(CHECKS_WORK)/cases/spare_eco_bad.txt \
	    --good-record $(CHECKS_WORK)/cases/spare_eco_good.txt
	$(SPARE_CASE_CHECK) $(CHECKS_WORK)/cases/spare_eco.def --eco-record $(CHECKS_WORK)/cases/spare_eco_good.txt
	$(SPARE_CASE_CHECK) $(CHECKS_WORK)/cases/spare_eco.def --eco-record $(CHECKS_WORK)/cases/spare_eco_bad.txt; test $$? -eq 1
	$(LAYOUT_PYTHON) -B tests/cases/check_layer_moved.py $(CASES_GDS) $(CHECKS_WORK)/cases/layers
	python3 -B tests/cases/check_pin_swap.py $(FLOW_WORK)/placed.def west $(CHECKS_WORK)/cases/pins_swapped.def
	python3 -B checks/placement_check.py --def $(CHECKS_WORK)/cases/pins_swapped.def --floorplan $(FLOORPLAN_OUT)/floorplan.json \
	    --config flow/config.mk > $(CHECKS_WORK)/cases/pins_swapped.txt; test $$? -eq 1
	grep '^MISS pin order' $(CHECKS_WORK)/cases/pins_swapped.txt
	LEVERET_DESIGN=design.json python3 -B checks/placement_check.py --def tests/cases/placement_bad.def \
	    --floorplan tests/cases/placement_bad.json --config flow/config.mk > $(CHECKS_WORK)/cases/placement_bad.txt; test $$? -eq 1
	grep '^MISS macro .*u_sram_left.* is N, the left macro must be FN' $(CHECKS_WORK)/cases/placement_bad.txt
	grep '^MISS pin req_valid .* off its stretch of the left edge' $(CHECKS_WORK)/cases/placement_bad.txt
	grep '^MISS cell u_writer\.slot_q.* stands in a macro keep-out' $(CHECKS_WORK)/cases/placement_bad.txt
	grep '^MISS 1 cells of region slice_0 lie outside it' $(CHECKS_WORK)/cases/placement_bad.txt
	grep '^MISS 0 scan chains traced' $(CHECKS_WORK)/cases/placement_bad.txt
	$(MAKE) --no-print-directory region-cases
	$(MAKE) --no-print-directory clock-cases
	if grep -q '"ring_reach_um"' $(FLOORPLAN_OUT)/floorplan.json; then \
	  python3 -B tests/cases/check_spare_break.py $(CASES_DESIGN) $(FLOORPLAN_OUT)/floorplan.json ring \
	      $(CHECKS_WORK)/cases/spare_ring.def || exit 2; \
	  $(SPARE_CASE_CHECK) $(CHECKS_WORK)/cases/spare_ring.def > $(CHECKS_WORK)/cases/spare_ring.txt; test $$? -eq 1 || exit 1; \
	  grep -m 3 '^MISS 11 ' $(CHECKS_WORK)/cases/spare_ring.txt; \
	else \
	  echo "spare case ring skipped: $(FLOORPLAN_OUT)/floorplan.json states no ring_reach_um"; \
	fi

# The outline rules of a derivative, each on a case made from its own placed design: a cell of
# the select cone moved out of its region, a repeater among root table loads moved into the lane
REGION_CASE_CHECK = python3 -B checks/placement_check.py --floorplan $(FLOORPLAN_OUT)/floorplan.json --config flow/config.mk

region-cases: $(FLOW_WORK)/placed.def
	mkdir -p $(CHECKS_WORK)/cases
	if grep -q '"select_cone"' $(FLOORPLAN_OUT)/floorplan.json; then \
	  python3 -B tests/cases/check_region_break.py $< $(FLOORPLAN_OUT)/floorplan.json select \
	      $(CHECKS_WORK)/cases/select_out.def || exit 2; \
	  $(REGION_CASE_CHECK) --def $(CHECKS_WORK)/cases/select_out.def > $(CHECKS_WORK)/cases/select_out.txt; test $$? -eq 1 || exit 1; \
	  grep '^MISS 1 of [0-9]* cells of the select cone lie outside region row_select' $(CHECKS_WORK)/cases/select_out.txt || exit 1; \
	else \
	  echo "region case select skipped: $(FLOORPLAN_OUT)/floorplan.json states no select cone"; \
	fi
	if grep -q '"load_regions"' $(FLOORPLAN_OUT)/floorplan.json; then \
	  python3 -B tests/cases/check_region_break.py $< $(FLOORPLAN_OUT)/floorplan.json loads \
	      $(CHECKS_WORK)/cases/buffer_out.def || exit 2; \
	  $(REGION_CASE_CHECK) --def $(CHECKS_WORK)/cases/buffer_out.def > $(CHECKS_WORK)/cases/buffer_out.txt; test $$? -eq 1 || exit 1; \
	  grep '^MISS 1 repeaters whose loads all lie in region root_table stand outside it' $(CHECKS_WORK)/cases/buffer_out.txt || exit 1; \
	else \
	  echo "region case loads skipped: $(FLOORPLAN_OUT)/floorplan.json names no load regions"; \
	fi

# The clock rules of a derivative whose macro drivers join the tree, on its routed design: a
# driver moved 40 um off its macro's clock pin, and a read enable flop of another slice put on
# a net that feeds drivers. A routed DEF misses the placed stage's fill and channel limits
# whatever the clock rules find, so every run reads it as routed, the unchanged design must
# pass, and each case must give its own MISS line.
CLOCK_CASE_CHECK = python3 -B checks/placement_check.py --floorplan $(FLOORPLAN_OUT)/floorplan.json --config flow/config.mk \
    --stage routed

clock-cases: $(FLOW_WORK)/final.def
	mkdir -p $(CHECKS_WORK)/cases
	if grep -q '"macro_drivers": *"tree"' $(FLOORPLAN_OUT)/floorplan.json; then \
	  $(CLOCK_CASE_CHECK) --def $< > $(CHECKS_WORK)/cases/clock_plain.txt || { grep '^MISS' $(CHECKS_WORK)/cases/clock_plain.txt; exit 1; }; \
	  python3 -B tests/cases/check_clock_break.py $< $(FLOORPLAN_OUT)/floorplan.json driver \
	      $(CHECKS_WORK)/cases/clock_driver.def || exit 2; \
	  $(CLOCK_CASE_CHECK) --def $(CHECKS_WORK)/cases/clock_driver.def > $(CHECKS_WORK)/cases/clock_driver.txt; test $$? -eq 1 || exit 1; \
	  grep '^MISS macro clock driver macro_clock_driver_[0-9]* stands [0-9.]* um from .*/clk, over the' \
	      $(CHECKS_WORK)/cases/clock_driver.txt || exit 1; \
	  python3 -B tests/cases/check_clock_break.py $< $(FLOORPLAN_OUT)/floorplan.json leaf \
	      $(CHECKS_WORK)/cases/clock_leaf.def || exit 2; \
	  $(CLOCK_CASE_CHECK) --def $(CHECKS_WORK)/cases/clock_leaf.def > $(CHECKS_WORK)/cases/clock_leaf.txt; test $$? -eq 1 || exit 1; \
	  grep '^MISS clock net [^ ]* feeds macro drivers of slices* [0-9, ]* and also drives g_slice\[[0-9]*\][./]u_slice[./]stage4_read_q.*/CLK$$' \
	      $(CHECKS_WORK)/cases/clock_leaf.txt || exit 1; \
	else \
	  echo "clock cases skipped: $(FLOORPLAN_OUT)/floorplan.json puts no macro drivers in the tree"; \
	fi

.PHONY: check-scan check-reset check-bus check-cells check-exceptions mutant-cases checks own-checks check-cases region-cases \
    clock-cases

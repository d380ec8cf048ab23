# Release 1.0 rebuilt from its own commit, which the pin script reads, included by the top Makefile.
# Release 1.1's ECO on it is reproduced from a clean clone of 6edae93.

# Release 1.0 is rebuilt from its own commit by its own scripts, at the thread count it was
# signed off with, and must give the routed DEF whose checksum its run record names.
ECO_RELEASE_COMMIT := a228255
ECO_RELEASE_RECORD := runs/r9.rst
ECO_BASE := build/eco/release_1.0
ECO_BASE_RESULTS := $(ECO_BASE)/build/flow/results/asap7/leveret/base
ECO_DIR := build/eco/work

# The copies build with their own make, untouched by this one's variables. Clearing the flags
# also clears -n, so a dry run passes it on again.
SUB_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES $(MAKE) --no-print-directory$(if $(DRY_RUN), -n)

$(ECO_BASE)/Makefile:
	rm -rf $(ECO_BASE)
	mkdir -p $(ECO_BASE)
	git archive $(ECO_RELEASE_COMMIT) | tar -x -C $(ECO_BASE)

$(ECO_BASE)/build/flow/final.def: $(ECO_BASE)/Makefile
	$(SUB_MAKE) -C $(ECO_BASE) final > build/eco/release_1.0.log 2>&1 || (tail -30 build/eco/release_1.0.log; exit 1)

$(ECO_DIR)/release_1.0.checked: $(ECO_BASE)/build/flow/final.def $(ECO_RELEASE_RECORD)
	mkdir -p $(@D)
	expected=$$(grep -o -E 'routed DEF sha256 [0-9a-f]{64}' $(ECO_RELEASE_RECORD) | awk '{print $$4}'); \
	actual=$$(sha256sum $< | awk '{print $$1}'); \
	echo "release 1.0 routed DEF: record $$expected, rebuilt $$actual"; \
	test -n "$$expected" && test "$$expected" = "$$actual"
	touch $@

# Every grade's pins stand where release 1.0 has them. The generated file is committed,
# so the flow needs no rebuild of release 1.0, and this rule writes it again.
release-pins: $(ECO_DIR)/release_1.0.checked
	python3 floorplan/release_pins.py $(ECO_BASE)/build/flow/final.def \
	    --source "the routed DEF of release 1.0 (commit $(ECO_RELEASE_COMMIT)), as make release-pins rebuilds it" \
	    --out floorplan/release_pins.tcl

.PHONY: release-pins

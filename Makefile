# ==============================================================================
# Makefile : build, flow and sign-off targets of kivu_tdc
# ==============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eu -o pipefail -c
export TMPDIR  := /tmp

SIGNOFF_CONFIG := signoff/kivu_tdc.toml
SIGNOFF_CORES  ?= 8
SIGNOFF_OUT     = build/signoff

include flow/flow.mk
include flow/base.mk
include flow/rev2.mk
include tests/scan/scan.mk
include tests/rev2/rev2.mk

.PHONY: all ci ci-function ci-layout function bench mutants coverage early signoff signoff-scan-sim \
        signoff-run formal-mutant29 check-floorplan check-scan check-scan-bad flow-check-bad image clean

all: flow-place

# ==============================================================================
# Function
# ==============================================================================
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench \
	    --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants \
	    --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only coverage \
	    --out $(SIGNOFF_OUT)/coverage

# ==============================================================================
# Constraints before routing
# ==============================================================================
early: flow-global-place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) \
	    --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

check-floorplan: flow-check

# Two macros out of the floorplan must fail the floorplan targets
flow-check-bad: flow-place
	mkdir -p build/flow/check
	BAD_INPUT=$(FLOW_RESULTS)/3_place.odb BAD_OUTPUT=build/flow/check/bad.odb \
	    openroad -no_init -exit tests/cases/floorplan_bad/write_bad_db.tcl
	! CHECK_DB=build/flow/check/bad.odb CHECK_CONFIG=flow/config.mk \
	    openroad -no_init -exit scripts/check_floorplan.tcl

check-scan: flow-place
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -exit scripts/check_scan.tcl

# Chain 1 cut at its middle flop must fail the scan targets
check-scan-bad: flow-place
	mkdir -p build/scan/check
	CUT_INPUT=$(FLOW_RESULTS)/3_place.odb CUT_OUTPUT=build/scan/check/cut.odb \
	    SCAN_REPORT=$(FLOW_REPORTS)/scan_chains.rpt \
	    openroad -no_init -exit tests/cases/scan_cut_link/write_cut_db.tcl
	! CHECK_DB=build/scan/check/cut.odb openroad -no_init -exit scripts/check_scan.tcl

image: flow-image

# ==============================================================================
# Continuous integration: function, flow through global placement, constraints
# ==============================================================================
# The function checks and the flow run side by side, with 8 and 4 threads.
# Each step leaves a pass or fail mark, and the summary counts the marks.
CI_MARKS = build/ci
CI_STEPS = 7
CI_STEP  = step() { name=$$1; shift; if "$$@"; then touch $(CI_MARKS)/$$name.pass; \
           else touch $(CI_MARKS)/$$name.fail; echo "ci: step $$name failed"; fi; }; step

ci:
	rm -rf $(CI_MARKS)
	mkdir -p $(CI_MARKS)
	$(MAKE) -j2 --output-sync=target ci-function ci-layout
	@passed=$$(find $(CI_MARKS) -name '*.pass' | wc -l); \
	failed=$$(( $(CI_STEPS) - passed )); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	$(CI_STEP) function $(MAKE) function

ci-layout:
	$(CI_STEP) floorplan $(MAKE) flow-check
	$(CI_STEP) scan $(MAKE) check-scan
	$(CI_STEP) scan-bad $(MAKE) check-scan-bad
	$(CI_STEP) scan-sim $(MAKE) scan-sim
	$(CI_STEP) early $(MAKE) early
	$(CI_STEP) bad-cases $(MAKE) flow-check-bad check-layers-bad

# Lock, bench, mutants and coverage in one run, since coverage joined at RTL
# freeze
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	    --out $(SIGNOFF_OUT)/function

# ==============================================================================
# Full sign-off
# ==============================================================================
# Every stage from a clean checkout, then sign-off with its figures recorded
# in runs/signoff.csv beside every own check on the same layout. The clock
# check waits for sign-off's parasitics. Every check runs before the target
# fails on any of them.
SIGNOFF_CHECKS = check-cells check-tm2 check-layers check-antenna check-reset-x check-mbist \
                 check-mask-layers signoff-scan-sim

signoff: flow-rev2
	status=0; \
	$(MAKE) -k -j4 --output-sync=target signoff-run $(SIGNOFF_CHECKS) || status=1; \
	$(MAKE) check-clock-tree || status=1; \
	tail -1 build/signoff_full.log; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/full \
	    > build/signoff_full.log 2>&1 || { tail -40 build/signoff_full.log; exit 1; }
	tail -40 build/signoff_full.log

# Scan shift through every chain on the final netlist, with the chain report
# of the tree stage where it reordered the chains, else the stitch's
signoff-scan-sim:
	$(MAKE) scan-sim SCAN_NETLIST=$(LAYOUT_RESULTS)/6_final.v SCAN_WORK=build/scan/final \
	    SCAN_REPORT=$(firstword $(wildcard $(LAYOUT_REPORTS)/scan_chains_cts.rpt) $(LAYOUT_REPORTS)/scan_chains.rpt)

clean:
	rm -rf build/flow build/signoff

# The layout of record is revision 2, made in the metal layers on release
# 1.2's layout. Checks and hand-off read it; the bad cases of the layer
# check and CI read the flow's own placement.
LAYOUT_RESULTS   = $(REV2_RESULTS)
LAYOUT_REPORTS   = $(REV2_REPORTS)
CHECK_RESULTS   ?= $(LAYOUT_RESULTS)
HANDOFF_RESULTS ?= $(LAYOUT_RESULTS)
LAYERS_BAD_DB   ?= $(FLOW_RESULTS)/3_place.odb
MASK_BASE_GDS   ?= $(BASE_RESULTS)/6_final.gds
MASK_GDS        ?= $(LAYOUT_RESULTS)/6_final.gds
FINAL_IMAGE_GDS ?= $(LAYOUT_RESULTS)/6_final.gds

include scripts/checks.mk
include scripts/mask_layers.mk
include flow/handoff.mk

# ==============================================================================
# Mutant 29 is equivalent to the design
# ==============================================================================
# Proof on chan_unit with every input free; the sanity task drops a visible
# reset instead and must fail.
formal-mutant29:
	rm -rf build/formal/mutant29
	mkdir -p build/formal
	cp -r tests/formal/mutant29 build/formal/mutant29
	sed -i 's|\.\./\.\./\.\./rtl/|$(CURDIR)/rtl/|' build/formal/mutant29/eq.sby
	cd build/formal/mutant29 && sby -f eq.sby prove > prove.log 2>&1 \
	    || { tail -5 prove.log; exit 1; }
	grep -q 'DONE (PASS' build/formal/mutant29/prove.log
	cd build/formal/mutant29 && ! sby -f eq.sby sanity > sanity.log 2>&1
	grep -q 'DONE (FAIL' build/formal/mutant29/sanity.log
	@echo "formal-mutant29: PASS, outputs equal with the mutant, and the sanity change is found"

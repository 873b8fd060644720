# ==============================================================================
# checks.mk : own checks of targets that sign-off does not measure
# ==============================================================================

CHECK_RESULTS ?= build/flow/results/ihp-sg13g2/kivu_tdc/base
CHECK_WORK    ?= build/checks
CHECK_CORES   ?= 4
CHECK_FLOW    ?= /opt/orfs/flow
CHECK_OPENROAD = openroad -no_init -threads $(CHECK_CORES) -exit
CHECK_PYTHON  ?= $(PYTHON_EXE)

.PHONY: checks checks-bad \
        check-clock-tree check-clock-tree-bad check-clock-tree-fifo-bad \
        check-cells check-cells-bad check-tm2 check-tm2-bad check-antenna check-antenna-bad \
        check-reset-x check-reset-x-bad check-mbist check-mbist-bad \
        check-layers check-layers-bad report-hold-buffers report-repair-buffers report-setup-paths

checks: check-clock-tree check-cells check-tm2 check-layers check-reset-x check-mbist check-antenna

checks-bad: check-clock-tree-bad check-clock-tree-fifo-bad check-cells-bad check-tm2-bad \
            check-reset-x-bad check-mbist-bad check-antenna-bad check-layers-bad

# ==============================================================================
# Core clock skew, insertion and macro leaf skew
# ==============================================================================
# Sign-off's own extraction is used where it is newer than the database, else
# the platform rules give one nominal SPEF for every corner.
CLOCK_DB      ?= $(CHECK_RESULTS)/6_final.odb
CLOCK_SDC     ?= constraints/func.sdc
CLOCK_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
CLOCK_SIGNOFF ?= build/signoff
CLOCK_WORK     = $(CHECK_WORK)/clock

check-clock-tree:
	mkdir -p $(CLOCK_WORK)
	test -f $(CLOCK_DB) || { echo "clock-tree: FAIL, no database $(CLOCK_DB)"; exit 1; }
	cp $(CLOCK_DB) $(CLOCK_WORK)/design.odb
	EXTRACT_DB=$(CLOCK_WORK)/design.odb EXTRACT_RULES=$(CHECK_FLOW)/platforms/ihp-sg13g2/rcx_patterns.rules \
	EXTRACT_SPEF=$(CLOCK_WORK)/nominal.spef \
	    $(CHECK_OPENROAD) scripts/extract_spef.tcl > $(CLOCK_WORK)/extract.log 2>&1 \
	    || { grep '^extract\|ERROR' $(CLOCK_WORK)/extract.log; exit 1; }
	grep '^extract' $(CLOCK_WORK)/extract.log
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    spef=$$(ls -t $(CLOCK_SIGNOFF)/*/parasitics/$$corner.spef 2>/dev/null | head -1); \
	    if [ -n "$$spef" ] && [ "$$spef" -nt $(CLOCK_DB) ]; then \
	        echo "clock-tree: $$corner parasitics from $$spef"; \
	    else \
	        spef=$(CLOCK_WORK)/nominal.spef; \
	        echo "clock-tree: $$corner parasitics extracted at nominal RC, no newer sign-off SPEF"; \
	    fi; \
	    CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCK_WORK)/design.odb CLOCK_PARASITICS=$$spef \
	    CLOCK_SDC="$(CLOCK_SDC)" FLOW_HOME=$(CHECK_FLOW) \
	        $(CHECK_OPENROAD) scripts/check_clock_tree.tcl > $(CLOCK_WORK)/$$corner.log 2>&1 || status=1; \
	    grep '^clock-tree\|^Error' $(CLOCK_WORK)/$$corner.log; \
	    grep -q "^clock-tree: PASS at $$corner" $(CLOCK_WORK)/$$corner.log || status=1; \
	done; \
	exit $$status

# A constraint set with a clock path slew limit of 10 ps and a database of the
# clock tree with placement estimates must miss skew, insertion and slew
CLOCK_BAD_DB ?= $(CHECK_RESULTS)/4_cts.odb

check-clock-tree-bad:
	mkdir -p $(CLOCK_WORK)/bad
	test -f $(CLOCK_BAD_DB) || { echo "clock-tree: FAIL, no database $(CLOCK_BAD_DB)"; exit 1; }
	cp $(CLOCK_BAD_DB) $(CLOCK_WORK)/bad/design.odb
	! CLOCK_CORNER=slow_1p08V_125C CLOCK_DB=$(CLOCK_WORK)/bad/design.odb CLOCK_PARASITICS=placement \
	  CLOCK_SDC="constraints/func.sdc tests/cases/clock_tight_slew/slew.sdc" FLOW_HOME=$(CHECK_FLOW) \
	    $(CHECK_OPENROAD) scripts/check_clock_tree.tcl > $(CLOCK_WORK)/bad/check.log 2>&1
	grep '^clock-tree' $(CLOCK_WORK)/bad/check.log
	grep -q 'MISS .*clock slew' $(CLOCK_WORK)/bad/check.log
	grep -q '^clock-tree: FAIL, [0-9]* misses' $(CLOCK_WORK)/bad/check.log
	@echo "check-clock-tree-bad: PASS, the check fails on the bad case"

# A delay cell ahead of rf_bank1's B_CLK must miss the leaf budget of that bank
CLOCK_FIFO_BAD_DB ?= $(CHECK_RESULTS)/4_cts.odb

check-clock-tree-fifo-bad:
	mkdir -p $(CLOCK_WORK)/fifo_bad
	test -f $(CLOCK_FIFO_BAD_DB) || { echo "clock-tree: FAIL, no database $(CLOCK_FIFO_BAD_DB)"; exit 1; }
	BAD_INPUT=$(CLOCK_FIFO_BAD_DB) BAD_OUTPUT=$(CLOCK_WORK)/fifo_bad/design.odb \
	    $(CHECK_OPENROAD) tests/cases/clock_fifo_late/write_bad_db.tcl > $(CLOCK_WORK)/fifo_bad/write.log 2>&1 \
	    || { grep '^clock-tree\|^Error' $(CLOCK_WORK)/fifo_bad/write.log; exit 1; }
	grep '^clock-tree' $(CLOCK_WORK)/fifo_bad/write.log
	! CLOCK_CORNER=slow_1p08V_125C CLOCK_DB=$(CLOCK_WORK)/fifo_bad/design.odb CLOCK_PARASITICS=placement \
	  CLOCK_SDC=constraints/func.sdc FLOW_HOME=$(CHECK_FLOW) \
	    $(CHECK_OPENROAD) scripts/check_clock_tree.tcl > $(CLOCK_WORK)/fifo_bad/check.log 2>&1
	grep '^clock-tree' $(CLOCK_WORK)/fifo_bad/check.log
	grep -q 'MISS .*rf_bank1 leaf skew' $(CLOCK_WORK)/fifo_bad/check.log
	grep -q '^clock-tree: FAIL, [0-9]* misses' $(CLOCK_WORK)/fifo_bad/check.log
	@echo "check-clock-tree-fifo-bad: PASS, the check fails on the bad case"

# ==============================================================================
# Start utilization, decap, spares
# ==============================================================================
CELLS_START_DB ?= $(CHECK_RESULTS)/2_floorplan.odb
CELLS_FINAL_DB ?= $(CHECK_RESULTS)/6_final.odb
CELLS_WORK      = $(CHECK_WORK)/cells

check-cells:
	mkdir -p $(CELLS_WORK)
	cp $(CELLS_START_DB) $(CELLS_WORK)/start.odb
	cp $(CELLS_FINAL_DB) $(CELLS_WORK)/final.odb
	status=0; \
	CELLS_START_DB=$(CELLS_WORK)/start.odb CELLS_FINAL_DB=$(CELLS_WORK)/final.odb \
	    $(CHECK_OPENROAD) scripts/check_cells.tcl > $(CELLS_WORK)/check.log 2>&1 || status=1; \
	grep '^cells\|^Error' $(CELLS_WORK)/check.log || status=1; \
	grep -q '^cells: PASS' $(CELLS_WORK)/check.log || status=1; \
	exit $$status

check-cells-bad:
	mkdir -p $(CELLS_WORK)/bad
	cp $(CELLS_START_DB) $(CELLS_WORK)/bad/start.odb
	cp $(CELLS_FINAL_DB) $(CELLS_WORK)/bad/final.odb
	! CELLS_START_DB=$(CELLS_WORK)/bad/start.odb CELLS_FINAL_DB=$(CELLS_WORK)/bad/final.odb \
	  CELLS_EDIT=tests/cases/cells_sparse/edit.tcl \
	    $(CHECK_OPENROAD) scripts/check_cells.tcl > $(CELLS_WORK)/bad/check.log 2>&1
	grep '^cells' $(CELLS_WORK)/bad/check.log
	for tag in utilization decap_share decap_spread spare_tie spare_reach; do \
	    grep -q "^cells: MISS $$tag," $(CELLS_WORK)/bad/check.log || { echo "no $$tag miss"; exit 1; }; \
	done
	@echo "check-cells-bad: PASS, the check fails on the bad case"

# ==============================================================================
# TopMetal2 wide-line spacing
# ==============================================================================
# The merged GDS when it exists, else the final database's straps, rings,
# pins and cell shapes
TM2_GDS  ?= $(CHECK_RESULTS)/6_final.gds
TM2_DB   ?= $(CHECK_RESULTS)/6_final.odb
TM2_WORK  = $(CHECK_WORK)/tm2

check-tm2:
	mkdir -p $(TM2_WORK)
	if [ -f $(TM2_GDS) ]; then \
	    $(CHECK_PYTHON) scripts/check_topmetal2.py $(TM2_GDS); \
	else \
	    echo "tm2-spacing: no $(TM2_GDS), database shapes instead"; \
	    test -f $(TM2_DB) || { echo "tm2-spacing: FAIL, no database $(TM2_DB)"; exit 1; }; \
	    cp $(TM2_DB) $(TM2_WORK)/design.odb; \
	    TM2_DB=$(TM2_WORK)/design.odb TM2_BOXES=$(TM2_WORK)/boxes.txt \
	        $(CHECK_OPENROAD) scripts/dump_topmetal2.tcl > $(TM2_WORK)/dump.log 2>&1 \
	        || { grep '^tm2\|^Error' $(TM2_WORK)/dump.log; exit 1; }; \
	    grep '^tm2' $(TM2_WORK)/dump.log; \
	    $(CHECK_PYTHON) scripts/check_topmetal2.py $(TM2_WORK)/boxes.txt; \
	fi

check-tm2-bad:
	mkdir -p $(TM2_WORK)/bad
	! $(CHECK_PYTHON) scripts/check_topmetal2.py tests/cases/tm2_close_straps/boxes.txt \
	    > $(TM2_WORK)/bad/check.log
	cat $(TM2_WORK)/bad/check.log
	grep -q 'FAIL, 2 gaps under 5 um' $(TM2_WORK)/bad/check.log
	@echo "check-tm2-bad: PASS, the check fails on the bad case"

# ==============================================================================
# Stricter antenna deck, over half an hour on the chip
# ==============================================================================
ANTENNA_GDS ?= $(CHECK_RESULTS)/6_final.gds
ANTENNA_TOP ?= kivu_tdc

check-antenna:
	python3 scripts/check_antenna.py --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) \
	    --work $(CHECK_WORK)/antenna/chip

check-antenna-bad:
	mkdir -p $(CHECK_WORK)/antenna/bad
	$(CHECK_PYTHON) tests/cases/antenna_long_metal/make_gds.py $(CHECK_WORK)/antenna/bad/case.gds
	! python3 scripts/check_antenna.py --gds $(CHECK_WORK)/antenna/bad/case.gds --top antenna_case \
	    --work $(CHECK_WORK)/antenna/bad > $(CHECK_WORK)/antenna/bad/check.log
	cat $(CHECK_WORK)/antenna/bad/check.log
	grep -q 'MISS Ant.b_Metal1 ratio 300.0' $(CHECK_WORK)/antenna/bad/check.log
	grep -q '1 at or under 220, 1 over' $(CHECK_WORK)/antenna/bad/check.log
	@echo "check-antenna-bad: PASS, the check fails on the bad case"

# ==============================================================================
# Netlist simulations: known outputs after reset, memory test
# ==============================================================================
SIM_NETLIST ?= $(CHECK_RESULTS)/6_final.v
SIM_WORK     = $(CHECK_WORK)/sim
SIM_RUN      = python3 scripts/netlist_sim.py --netlist $(SIM_WORK)/netlist.v

# One copy of the netlist for every simulation of a make run: the checks may
# run side by side, and a copy made by each raced the others' reads.
.PHONY: sim-netlist
sim-netlist:
	mkdir -p $(SIM_WORK)
	cp $(SIM_NETLIST) $(SIM_WORK)/netlist.v

check-reset-x: sim-netlist
	$(SIM_RUN) --name reset-x --bench tests/reset_x/reset_x_tb.sv --work $(SIM_WORK)/reset_x

check-reset-x-bad: sim-netlist
	$(SIM_RUN) --name reset-x-bad --bench tests/reset_x/reset_x_tb.sv --work $(SIM_WORK)/reset_x_bad \
	    --edit tests/cases/reset_x_ro_port/edit.py --expect-fail "unknown outputs after reset"

# One fault per macro kind: hit-buffer bank 2, port-B word 300, bit 17 stuck
# at 1 (MBIST_RESULT bit 2), and readout-FIFO bank 1, port-A word 200, bit 9
# stuck at 1 (MBIST_RESULT bit 5)
MBIST_FAULT    ?= hb2:300:17
MBIST_RF_FAULT ?= rf1:200:9

check-mbist: sim-netlist
	$(SIM_RUN) --name mbist --bench tests/mbist/mbist_tb.sv --work $(SIM_WORK)/mbist
	$(SIM_RUN) --name mbist-fault --bench tests/mbist/mbist_tb.sv --work $(SIM_WORK)/mbist_fault \
	    --fault $(MBIST_FAULT) --plusarg expect=04
	$(SIM_RUN) --name mbist-rf-fault --bench tests/mbist/mbist_tb.sv --work $(SIM_WORK)/mbist_rf_fault \
	    --fault $(MBIST_RF_FAULT) --plusarg expect=20

check-mbist-bad: sim-netlist
	$(SIM_RUN) --name mbist-bad --bench tests/mbist/mbist_tb.sv --work $(SIM_WORK)/mbist_bad \
	    --fault $(MBIST_FAULT) --expect-fail "MBIST_FAIL is 1"

# ==============================================================================
# Signal and clock routing on Metal1 to Metal5
# ==============================================================================
LAYERS_DB      ?= $(CHECK_RESULTS)/6_final.odb
LAYERS_BAD_DB  ?= $(CHECK_RESULTS)/3_place.odb
LAYERS_WORK     = $(CHECK_WORK)/layers

check-layers:
	mkdir -p $(LAYERS_WORK)
	CHECK_DB=$(LAYERS_DB) $(CHECK_OPENROAD) scripts/check_layers.tcl > $(LAYERS_WORK)/check.log 2>&1 \
	    || { grep '^layers\|^Error' $(LAYERS_WORK)/check.log; exit 1; }
	grep '^layers' $(LAYERS_WORK)/check.log
	grep -q '^layers: PASS' $(LAYERS_WORK)/check.log

# One signal wire moved to TopMetal1 must fail
check-layers-bad:
	mkdir -p $(LAYERS_WORK)/bad
	BAD_INPUT=$(LAYERS_BAD_DB) BAD_OUTPUT=$(LAYERS_WORK)/bad/bad.odb \
	    $(CHECK_OPENROAD) tests/cases/layers_topmetal1/write_bad_db.tcl > $(LAYERS_WORK)/bad/write.log 2>&1
	! CHECK_DB=$(LAYERS_WORK)/bad/bad.odb $(CHECK_OPENROAD) scripts/check_layers.tcl \
	    > $(LAYERS_WORK)/bad/check.log 2>&1
	grep '^layers' $(LAYERS_WORK)/bad/check.log
	grep -q '^layers: MISS .* above Metal5' $(LAYERS_WORK)/bad/check.log
	@echo "check-layers-bad: PASS, the check fails on the bad case"

# ==============================================================================
# Hold buffer chains against test-mode clock skew (a report)
# ==============================================================================
HOLD_DB ?= $(CHECK_RESULTS)/6_final.odb

report-hold-buffers:
	mkdir -p $(CHECK_WORK)/hold
	HOLD_DB=$(HOLD_DB) FLOW_HOME=$(CHECK_FLOW) $(CHECK_OPENROAD) scripts/hold_buffers.tcl \
	    > $(CHECK_WORK)/hold/report.log 2>&1 || { grep '^hold-buffers\|^Error' $(CHECK_WORK)/hold/report.log; exit 1; }
	grep '^hold-buffers' $(CHECK_WORK)/hold/report.log

# ==============================================================================
# Design-repair buffers by the net that their tree serves (a report)
# ==============================================================================
REPAIR_DB ?= $(CHECK_RESULTS)/6_final.odb

report-repair-buffers:
	mkdir -p $(CHECK_WORK)/repair
	REPAIR_DB=$(REPAIR_DB) REPAIR_TREES=$(CHECK_WORK)/repair/trees.tsv $(CHECK_OPENROAD) scripts/repair_buffers.tcl \
	    > $(CHECK_WORK)/repair/report.log 2>&1 || { grep '^repair-buffers\|^Error' $(CHECK_WORK)/repair/report.log; exit 1; }
	grep '^repair-buffers' $(CHECK_WORK)/repair/report.log
	grep -q '^repair-buffers: [0-9]* buffers in [0-9]* trees, all in groups' $(CHECK_WORK)/repair/report.log

# ==============================================================================
# Ten worst setup paths at slow by group (a report)
# ==============================================================================
SETUP_DB   ?= $(CHECK_RESULTS)/6_final.odb
SETUP_SPEF ?= build/signoff/full/parasitics/slow_1p08V_125C.spef

report-setup-paths:
	mkdir -p $(CHECK_WORK)/setup
	SETUP_DB=$(SETUP_DB) SETUP_SPEF=$(SETUP_SPEF) $(CHECK_OPENROAD) scripts/setup_paths.tcl \
	    > $(CHECK_WORK)/setup/report.log 2>&1 || { grep '^setup-paths\|^Error' $(CHECK_WORK)/setup/report.log; exit 1; }
	grep '^setup-paths' $(CHECK_WORK)/setup/report.log

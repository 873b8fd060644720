# ------------------------------------------------------------------------------
# handoff.mk : views of the layout of record for integration
# ------------------------------------------------------------------------------

HANDOFF_RESULTS        ?= build/flow/results/ihp-sg13g2/kivu_tdc/base
HANDOFF_REPORTS        ?= $(subst /results/,/reports/,$(HANDOFF_RESULTS))
HANDOFF_SIGNOFF        ?= build/signoff/full
HANDOFF_OUT            ?= build/handoff
HANDOFF_WORK           ?= $(HANDOFF_OUT)_work
HANDOFF_CORES          ?= 3
HANDOFF_SPEF_TOLERANCE ?= 0
HANDOFF_PYTHON         ?= $(PYTHON_EXE)

HANDOFF_DB        = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_CORNERS   = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES     = func shift
HANDOFF_SDC_FILES = func.sdc shift.sdc common.tcl
HANDOFF_OPENROAD  = openroad -no_init -threads $(HANDOFF_CORES) -exit
HANDOFF_STA       = sta -no_init -no_splash -threads $(HANDOFF_CORES) -exit
HANDOFF_MAKE      = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ==============================================================================
# Kit views
# ==============================================================================
HANDOFF_KIT       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_SRAM      = RM_IHPSG13_2P_512x32_c2_bm_bist
HANDOFF_TECH_LEF  = $(HANDOFF_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
HANDOFF_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_INTERP    = $(HANDOFF_OUT)/tdc_interp

HANDOFF_LIB_slow_1p08V_125C = $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                              $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(HANDOFF_KIT)/sg13g2_sram/lib/$(HANDOFF_SRAM)_slow_1p08V_125C.lib \
                              $(HANDOFF_INTERP)/tdc_interp_slow.lib
HANDOFF_LIB_typ_1p20V_25C   = $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                              $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                              $(HANDOFF_KIT)/sg13g2_sram/lib/$(HANDOFF_SRAM)_typ_1p20V_25C.lib \
                              $(HANDOFF_INTERP)/tdc_interp_typ.lib
HANDOFF_LIB_fast_1p32V_m40C = $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                              $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(HANDOFF_KIT)/sg13g2_sram/lib/$(HANDOFF_SRAM)_fast_1p32V_m55C.lib \
                              $(HANDOFF_INTERP)/tdc_interp_fast.lib
# I/O fillers and corners have Liberty only in the kit's dummy library
HANDOFF_LIB_SUPPLY          = $(HANDOFF_LIB_slow_1p08V_125C) $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_dummy.lib

.PHONY: handoff handoff-build handoff-check handoff-bad handoff-start handoff-layout handoff-scan handoff-views \
        handoff-constraints handoff-interp handoff-manifest

# ==============================================================================
# Handoff
# ==============================================================================
# The folder is emptied and rebuilt on every run, since file dates cannot
# tell the views of one results folder from those of another. Sessions run
# one at a time, each on HANDOFF_CORES threads.
handoff:
	start=$$(date +%s); \
	$(HANDOFF_MAKE) -j1 handoff-build handoff-check; \
	du -sh $(HANDOFF_OUT); \
	echo "handoff: $(HANDOFF_OUT) built and checked in $$(( $$(date +%s) - start )) s"

handoff-build: handoff-start handoff-layout handoff-scan handoff-views handoff-constraints handoff-interp \
               $(addprefix handoff-spef-,$(HANDOFF_CORNERS)) $(addprefix handoff-model-,$(HANDOFF_CORNERS)) \
               handoff-manifest

handoff-start:
	for file in 6_final.odb 6_final.gds; do \
	    test -f $(HANDOFF_RESULTS)/$$file || { echo "handoff: FAIL, no $(HANDOFF_RESULTS)/$$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF_OUT) $(HANDOFF_WORK)
	mkdir -p $(addprefix $(HANDOFF_OUT)/,gds lef lib verilog spef sdc tdc_interp) $(HANDOFF_WORK)

# ------------------------------------------------------------------------------
# Layout, abstract, netlists, pad table
# ------------------------------------------------------------------------------
handoff-layout: handoff-start
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_OUT)/gds/kivu_tdc.gds

# Scan chain order for the test program: the tree stage's report where it
# reordered the chains (KIVU_SCAN_REORDER), else the stitch's
HANDOFF_SCAN_REPORT = $(firstword $(wildcard $(HANDOFF_REPORTS)/scan_chains_cts.rpt) \
                                  $(HANDOFF_REPORTS)/scan_chains.rpt)
handoff-scan: handoff-start
	test -f $(HANDOFF_SCAN_REPORT) || { echo "handoff: FAIL, no $(HANDOFF_SCAN_REPORT)"; exit 1; }
	cp $(HANDOFF_SCAN_REPORT) $(HANDOFF_OUT)/kivu_tdc_scan_chains.rpt
	echo "handoff: kivu_tdc_scan_chains.rpt from $(HANDOFF_SCAN_REPORT)"

handoff-views: handoff-start
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUT=$(HANDOFF_OUT) \
	    $(HANDOFF_OPENROAD) scripts/handoff/write_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/views.log; exit 1; }
	grep '^handoff' $(HANDOFF_WORK)/views.log

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The results folder holds the copies of the constraints that the flow read
# at synthesis; a file without such a copy comes from constraints/. The
# timing models read the functional set without set_driving_cell.
handoff-constraints: handoff-start
	for file in $(HANDOFF_SDC_FILES); do \
	    source=constraints/$$file; \
	    if [ -f $(HANDOFF_RESULTS)/$$file ]; then source=$(HANDOFF_RESULTS)/$$file; fi; \
	    cp $$source $(HANDOFF_OUT)/sdc/$$file; \
	    echo "handoff: sdc/$$file from $$source"; \
	    cmp -s $$source constraints/$$file || echo "handoff: sdc/$$file differs from constraints/$$file"; \
	done
	mkdir -p $(HANDOFF_WORK)/model_sdc
	for file in $(HANDOFF_SDC_FILES); do \
	    sed '/^[[:space:]]*set_driving_cell/d' $(HANDOFF_OUT)/sdc/$$file > $(HANDOFF_WORK)/model_sdc/$$file; \
	done
	if grep -n 'set_driving_cell' $(HANDOFF_WORK)/model_sdc/*; then \
	    echo "handoff: FAIL, set_driving_cell left in the model constraints"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Interpolator views
# ------------------------------------------------------------------------------
handoff-interp: handoff-start
	cp views/tdc_interp.lef views/tdc_interp_slow.lib views/tdc_interp_typ.lib \
	    views/tdc_interp_fast.lib views/tdc_interp_model.sv $(HANDOFF_INTERP)/

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Sign-off's extraction of this layout when it is newer than the database,
# else one OpenRCX run on the kit's rules, which hold a single nominal corner
handoff-spef-%: handoff-start
	signoff_spef=$(HANDOFF_SIGNOFF)/parasitics/$*.spef; \
	if [ -f $$signoff_spef ] && [ $$signoff_spef -nt $(HANDOFF_DB) ]; then \
	    cp $$signoff_spef $(HANDOFF_OUT)/spef/kivu_tdc_$*.spef; \
	    echo "handoff: $* parasitics from sign-off, $$signoff_spef"; \
	else \
	    if [ ! -f $(HANDOFF_WORK)/rcx/nominal.spef ]; then \
	        mkdir -p $(HANDOFF_WORK)/rcx; \
	        EXTRACT_DB=$(HANDOFF_DB) EXTRACT_RULES=$(HANDOFF_RCX_RULES) EXTRACT_SPEF=$(HANDOFF_WORK)/rcx/nominal.spef \
	            $(HANDOFF_OPENROAD) scripts/extract_spef.tcl > $(HANDOFF_WORK)/rcx/extract.log 2>&1 \
	            || { grep '^extract\|ERROR' $(HANDOFF_WORK)/rcx/extract.log; \
	                 echo "handoff: FAIL, no sign-off SPEF for $* and no extraction"; exit 1; }; \
	        grep '^extract' $(HANDOFF_WORK)/rcx/extract.log; \
	    fi; \
	    cp $(HANDOFF_WORK)/rcx/nominal.spef $(HANDOFF_OUT)/spef/kivu_tdc_$*.spef; \
	    echo "handoff: $* parasitics from OpenRCX at nominal RC, no sign-off SPEF newer than the database"; \
	fi

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------
handoff-model-%: handoff-spef-% handoff-constraints handoff-interp
	HANDOFF_CORNER=$* HANDOFF_LIBERTY="$(HANDOFF_LIB_$*)" HANDOFF_DB=$(HANDOFF_DB) \
	HANDOFF_SDC=$(HANDOFF_WORK)/model_sdc/func.sdc HANDOFF_SPEF=$(HANDOFF_OUT)/spef/kivu_tdc_$*.spef \
	HANDOFF_MODEL=$(HANDOFF_OUT)/lib/kivu_tdc_$*.lib \
	    $(HANDOFF_OPENROAD) scripts/handoff/timing_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/model_$*.log; exit 1; }
	grep '^timing-model' $(HANDOFF_WORK)/model_$*.log

handoff-manifest: handoff-layout handoff-scan handoff-views handoff-constraints handoff-interp \
                  $(addprefix handoff-model-,$(HANDOFF_CORNERS))
	cd $(HANDOFF_OUT) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

# ==============================================================================
# Read-back checks
# ==============================================================================
# Each view is read once by a tool that takes it. A check passes only on its
# PASS line; a crash or a missing figure fails. HANDOFF_SPEF_TOLERANCE is the
# count of routed nets allowed without parasitics; the port nets, joined to
# their pads by abutment, are counted apart.
HANDOFF_CHECKS = handoff-check-gds handoff-check-lef $(addprefix handoff-check-lib-,$(HANDOFF_CORNERS)) \
                 handoff-check-corners handoff-check-netlist $(addprefix handoff-check-spef-,$(HANDOFF_CORNERS)) \
                 $(addprefix handoff-check-sdc-,$(HANDOFF_MODES)) handoff-check-model handoff-check-scan

handoff-check: $(HANDOFF_CHECKS)
	find $(HANDOFF_OUT) -type f -printf '%12s  %P\n' | sort -k 2
	@echo "handoff-check: PASS, $(words $(HANDOFF_CHECKS)) checks"

# The tool's status and its log's PASS line must both hold
define handoff_expect_pass
grep '^$(1)\|^Error\|ERROR' $(2) || true; grep -q '^$(1): PASS' $(2); exit $$status
endef

handoff-check-gds:
	mkdir -p $(HANDOFF_WORK)/check
	status=0; \
	size=$$(awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(HANDOFF_OUT)/lef/kivu_tdc.lef); \
	$(HANDOFF_PYTHON) scripts/handoff/check_gds.py $(HANDOFF_OUT)/gds/kivu_tdc.gds kivu_tdc $$size \
	    > $(HANDOFF_WORK)/check/gds.log 2>&1 || status=1; \
	$(call handoff_expect_pass,gds-check,$(HANDOFF_WORK)/check/gds.log)

handoff-check-lef:
	mkdir -p $(HANDOFF_WORK)/check
	status=0; \
	HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(HANDOFF_OUT)/lef/kivu_tdc.lef \
	HANDOFF_INTERP_LEF=$(HANDOFF_INTERP)/tdc_interp.lef HANDOFF_PADS=$(HANDOFF_OUT)/kivu_tdc_pads.csv \
	    $(HANDOFF_OPENROAD) scripts/handoff/check_lef.tcl > $(HANDOFF_WORK)/check/lef.log 2>&1 || status=1; \
	$(call handoff_expect_pass,lef-check,$(HANDOFF_WORK)/check/lef.log)

handoff-check-lib-%:
	mkdir -p $(HANDOFF_WORK)/check
	status=0; \
	HANDOFF_CORNER=$* HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(HANDOFF_OUT)/lef/kivu_tdc.lef \
	HANDOFF_MODEL=$(HANDOFF_OUT)/lib/kivu_tdc_$*.lib HANDOFF_WRAPPER=$(HANDOFF_WORK)/check/board_$*.v \
	    $(HANDOFF_OPENROAD) scripts/handoff/check_liberty.tcl > $(HANDOFF_WORK)/check/lib_$*.log 2>&1 || status=1; \
	$(call handoff_expect_pass,liberty-check,$(HANDOFF_WORK)/check/lib_$*.log)

handoff-check-corners: $(addprefix handoff-check-lib-,$(HANDOFF_CORNERS))
	status=0; \
	tclsh scripts/handoff/check_corners.tcl $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/check/lib_$(corner).log) \
	    > $(HANDOFF_WORK)/check/corners.log 2>&1 || status=1; \
	$(call handoff_expect_pass,liberty-corners,$(HANDOFF_WORK)/check/corners.log)

handoff-check-netlist:
	mkdir -p $(HANDOFF_WORK)/check
	status=0; \
	HANDOFF_NETLIST=$(HANDOFF_OUT)/verilog/kivu_tdc.v HANDOFF_LIBERTY="$(HANDOFF_LIB_slow_1p08V_125C)" \
	    $(HANDOFF_STA) scripts/handoff/check_netlist.tcl > $(HANDOFF_WORK)/check/netlist.log 2>&1 || status=1; \
	$(call handoff_expect_pass,netlist-check,$(HANDOFF_WORK)/check/netlist.log)
	status=0; \
	HANDOFF_NETLIST=$(HANDOFF_OUT)/verilog/kivu_tdc.pg.v HANDOFF_LIBERTY="$(HANDOFF_LIB_SUPPLY)" \
	    $(HANDOFF_STA) scripts/handoff/check_netlist.tcl > $(HANDOFF_WORK)/check/netlist_pg.log 2>&1 || status=1; \
	$(call handoff_expect_pass,netlist-check,$(HANDOFF_WORK)/check/netlist_pg.log)

handoff-check-spef-%:
	mkdir -p $(HANDOFF_WORK)/check
	status=0; \
	HANDOFF_CORNER=$* HANDOFF_LIBERTY="$(HANDOFF_LIB_$*)" HANDOFF_NETLIST=$(HANDOFF_OUT)/verilog/kivu_tdc.v \
	HANDOFF_SPEF=$(HANDOFF_OUT)/spef/kivu_tdc_$*.spef HANDOFF_SPEF_TOLERANCE=$(HANDOFF_SPEF_TOLERANCE) \
	    $(HANDOFF_STA) scripts/handoff/check_spef.tcl > $(HANDOFF_WORK)/check/spef_$*.log 2>&1 || status=1; \
	$(call handoff_expect_pass,spef-check,$(HANDOFF_WORK)/check/spef_$*.log)

handoff-check-sdc-%:
	mkdir -p $(HANDOFF_WORK)/check
	status=0; \
	HANDOFF_SDC=$(HANDOFF_OUT)/sdc/$*.sdc HANDOFF_LIBERTY="$(HANDOFF_LIB_slow_1p08V_125C)" \
	HANDOFF_NETLIST=$(HANDOFF_OUT)/verilog/kivu_tdc.v \
	    $(HANDOFF_STA) scripts/handoff/check_sdc.tcl > $(HANDOFF_WORK)/check/sdc_$*.log 2>&1 || status=1; \
	$(call handoff_expect_pass,sdc-check,$(HANDOFF_WORK)/check/sdc_$*.log)

# The chain file against the netlist without supplies, traced from each
# scan_in pad to its ro_data multiplexer
handoff-check-scan:
	mkdir -p $(HANDOFF_WORK)/check
	status=0; \
	HANDOFF_NETLIST=$(HANDOFF_OUT)/verilog/kivu_tdc.v HANDOFF_SCAN=$(HANDOFF_OUT)/kivu_tdc_scan_chains.rpt \
	HANDOFF_LIBERTY="$(HANDOFF_LIB_slow_1p08V_125C)" \
	    $(HANDOFF_STA) scripts/handoff/check_scan.tcl > $(HANDOFF_WORK)/check/scan.log 2>&1 || status=1; \
	$(call handoff_expect_pass,scan-check,$(HANDOFF_WORK)/check/scan.log)

handoff-check-model:
	mkdir -p $(HANDOFF_WORK)/check
	iverilog -g2012 -o $(HANDOFF_WORK)/check/tdc_interp_model.vvp $(HANDOFF_INTERP)/tdc_interp_model.sv
	@echo "model-check: PASS, tdc_interp_model.sv compiles"

# ==============================================================================
# Bad cases
# ==============================================================================
# Each check must fail on a damaged copy of its view: truncated layout,
# abstract, model and behavioural model, a pin off its bond pad's layer, a
# netlist cell that no library holds, parasitics with nets left out,
# constraints on a port that does not exist, and the models handed over
# fast to slow.
HANDOFF_BAD = $(HANDOFF_WORK)/bad

handoff-bad:
	grep -q '^liberty-corners: PASS' $(HANDOFF_WORK)/check/corners.log \
	    || { echo "handoff-bad: FAIL, no checked handoff in $(HANDOFF_OUT)"; exit 1; }
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/out/gds $(HANDOFF_BAD)/out/lef $(HANDOFF_BAD)/out/lib $(HANDOFF_BAD)/out/verilog \
	    $(HANDOFF_BAD)/out/spef $(HANDOFF_BAD)/out/sdc $(HANDOFF_BAD)/out/tdc_interp
	cp -r $(HANDOFF_OUT)/tdc_interp $(HANDOFF_OUT)/sdc $(HANDOFF_OUT)/kivu_tdc_pads.csv $(HANDOFF_BAD)/out/
	for view in gds/kivu_tdc.gds lef/kivu_tdc.lef lib/kivu_tdc_slow_1p08V_125C.lib tdc_interp/tdc_interp_model.sv; do \
	    bytes=$$(stat -c %s $(HANDOFF_OUT)/$$view); \
	    head -c $$(( bytes / 2 )) $(HANDOFF_OUT)/$$view > $(HANDOFF_BAD)/out/$$view; \
	done
	size=$$(awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(HANDOFF_OUT)/lef/kivu_tdc.lef); \
	! $(HANDOFF_PYTHON) scripts/handoff/check_gds.py $(HANDOFF_BAD)/out/gds/kivu_tdc.gds kivu_tdc $$size \
	    > $(HANDOFF_BAD)/gds.log 2>&1
	grep '^gds-check: FAIL, .* does not read' $(HANDOFF_BAD)/gds.log
	! $(HANDOFF_MAKE) HANDOFF_OUT=$(HANDOFF_BAD)/out HANDOFF_WORK=$(HANDOFF_BAD)/work \
	    handoff-check-lef > $(HANDOFF_BAD)/lef.log 2>&1
	grep '^lef-check: FAIL, .* does not read' $(HANDOFF_BAD)/lef.log
	sed -f tests/cases/handoff_pin_off_pad/pin_layer.sed $(HANDOFF_OUT)/lef/kivu_tdc.lef \
	    > $(HANDOFF_BAD)/out/lef/kivu_tdc.lef
	! $(HANDOFF_MAKE) HANDOFF_OUT=$(HANDOFF_BAD)/out HANDOFF_WORK=$(HANDOFF_BAD)/work \
	    handoff-check-lef > $(HANDOFF_BAD)/lef_pin.log 2>&1
	grep '^lef-check: FAIL, 1 bond pads without a pin, 1 pin shapes off TopMetal2' $(HANDOFF_BAD)/lef_pin.log
	cp $(HANDOFF_OUT)/lef/kivu_tdc.lef $(HANDOFF_BAD)/out/lef/kivu_tdc.lef
	! $(HANDOFF_MAKE) HANDOFF_OUT=$(HANDOFF_BAD)/out HANDOFF_WORK=$(HANDOFF_BAD)/work \
	    handoff-check-lib-slow_1p08V_125C > $(HANDOFF_BAD)/lib.log 2>&1
	grep '^liberty-check: FAIL at slow_1p08V_125C, .* does not read' $(HANDOFF_BAD)/lib.log
	! tclsh scripts/handoff/check_corners.tcl $(foreach corner,fast_1p32V_m40C typ_1p20V_25C slow_1p08V_125C, \
	    $(HANDOFF_WORK)/check/lib_$(corner).log) > $(HANDOFF_BAD)/corners.log 2>&1
	grep '^liberty-corners: FAIL, typ_1p20V_25C is no faster than fast_1p32V_m40C' $(HANDOFF_BAD)/corners.log
	sed -f tests/cases/handoff_unknown_cell/unknown_cell.sed $(HANDOFF_OUT)/verilog/kivu_tdc.v \
	    > $(HANDOFF_BAD)/out/verilog/kivu_tdc.v
	! $(HANDOFF_MAKE) HANDOFF_OUT=$(HANDOFF_BAD)/out HANDOFF_WORK=$(HANDOFF_BAD)/work \
	    handoff-check-netlist > $(HANDOFF_BAD)/netlist.log 2>&1
	grep '^netlist-check: FAIL, kivu_tdc.v, does not read and link, instances of a cell in no library: 1' $(HANDOFF_BAD)/netlist.log
	cp $(HANDOFF_OUT)/verilog/kivu_tdc.v $(HANDOFF_BAD)/out/verilog/kivu_tdc.v
	awk -f tests/cases/handoff_dropped_nets/drop_nets.awk $(HANDOFF_OUT)/spef/kivu_tdc_slow_1p08V_125C.spef \
	    > $(HANDOFF_BAD)/out/spef/kivu_tdc_slow_1p08V_125C.spef
	! $(HANDOFF_MAKE) HANDOFF_OUT=$(HANDOFF_BAD)/out HANDOFF_WORK=$(HANDOFF_BAD)/work \
	    handoff-check-spef-slow_1p08V_125C > $(HANDOFF_BAD)/spef.log 2>&1
	grep '^spef-check: FAIL at slow_1p08V_125C, 100 unannotated' $(HANDOFF_BAD)/spef.log
	sed -f tests/cases/handoff_unknown_port/unknown_port.sed $(HANDOFF_OUT)/sdc/func.sdc \
	    > $(HANDOFF_BAD)/out/sdc/func.sdc
	! $(HANDOFF_MAKE) HANDOFF_OUT=$(HANDOFF_BAD)/out HANDOFF_WORK=$(HANDOFF_BAD)/work \
	    handoff-check-sdc-func > $(HANDOFF_BAD)/sdc.log 2>&1
	grep '^sdc-check: FAIL, func.sdc' $(HANDOFF_BAD)/sdc.log
	! $(HANDOFF_MAKE) HANDOFF_OUT=$(HANDOFF_BAD)/out HANDOFF_WORK=$(HANDOFF_BAD)/work \
	    handoff-check-model > $(HANDOFF_BAD)/model.log 2>&1
	grep 'syntax error' $(HANDOFF_BAD)/model.log
	awk -f tests/cases/handoff_scan_swap/swap.awk $(HANDOFF_OUT)/kivu_tdc_scan_chains.rpt \
	    > $(HANDOFF_BAD)/out/kivu_tdc_scan_chains.rpt
	! $(HANDOFF_MAKE) HANDOFF_OUT=$(HANDOFF_BAD)/out HANDOFF_WORK=$(HANDOFF_BAD)/work \
	    handoff-check-scan > $(HANDOFF_BAD)/scan.log 2>&1
	grep '^scan-check: FAIL, chain 1, element 100' $(HANDOFF_BAD)/scan.log
	@echo "handoff-bad: PASS, 9 checks fail on their 10 bad cases"

# ------------------------------------------------------------------------------
# rev2.mk : revision 2 as a metal-only change on release 1.2
# ------------------------------------------------------------------------------

REV2_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/kivu_tdc/rev2
REV2_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/kivu_tdc/rev2
REV2_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/kivu_tdc/rev2
REV2_CORES  ?= 4
ORFS_REV2    = $(ORFS) FLOW_VARIANT=rev2 NUM_CORES=$(REV2_CORES)
STAMP        = scripts/stage_stamp.sh

.PHONY: flow-rev2 flow-rev2-eco flow-rev2-final flow-rev2-gds

flow-rev2: flow-rev2-gds

# The change starts from release 1.2's final database. Its earlier stages
# and chain reports stay as they are, so the revision's folders link them.
flow-rev2-eco: base flow-synth
	mkdir -p $(REV2_RESULTS) $(REV2_REPORTS) $(REV2_LOGS)
	for file in 2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb; do \
	    ln -sf $(BASE_RESULTS)/$$file $(REV2_RESULTS)/$$file; done
	for file in scan_chains.rpt scan_chains_cts.rpt; do \
	    ln -sf $(BASE_REPORTS)/$$file $(REV2_REPORTS)/$$file; done
	cp $(BASE_RESULTS)/common.tcl $(BASE_RESULTS)/func.sdc $(REV2_RESULTS)/
	cp $(BASE_RESULTS)/6_1_fill.sdc $(BASE_RESULTS)/6_final.sdc $(REV2_RESULTS)/
	if $(STAMP) check $(REV2_RESULTS)/6_1_fill.odb flow/metal_eco.tcl flow/fastroute.tcl \
	        $(BASE_RESULTS)/6_final.odb; then \
	    echo "rev2: patch up to date"; \
	else \
	    ECO_BASE_DB=$(BASE_RESULTS)/6_final.odb ECO_OUT_DB=$(REV2_RESULTS)/6_1_fill.odb \
	    ECO_REPORT=$(REV2_REPORTS)/patch.txt ECO_REPORTS=$(REV2_REPORTS) ECO_THREADS=$(REV2_CORES) \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FASTROUTE_TCL=flow/fastroute.tcl \
	        openroad -no_init -exit flow/metal_eco.tcl > $(REV2_LOGS)/6_0_metal_eco.log 2>&1 \
	        || { tail -20 $(REV2_LOGS)/6_0_metal_eco.log; exit 1; }; \
	    $(STAMP) write $(REV2_RESULTS)/6_1_fill.odb flow/metal_eco.tcl flow/fastroute.tcl \
	        $(BASE_RESULTS)/6_final.odb; \
	fi
	cat $(REV2_REPORTS)/patch.txt

flow-rev2-final: flow-rev2-eco
	if $(STAMP) check $(REV2_RESULTS)/6_final.odb $(REV2_RESULTS)/6_1_fill.odb flow/config.mk; then \
	    echo "rev2: final database up to date"; \
	else \
	    rm -f $(REV2_LOGS)/6_report.log; \
	    $(ORFS_REV2) do-6_report; \
	    $(STAMP) write $(REV2_RESULTS)/6_final.odb $(REV2_RESULTS)/6_1_fill.odb flow/config.mk; \
	fi

# Front-end fill is release 1.2's: a via that the patch adds between
# instances would otherwise move Activ and GatPoly fill tiles.
flow-rev2-gds: flow-rev2-final $(FLOW_WORK)/views/tdc_interp.gds
	if $(STAMP) check $(REV2_RESULTS)/6_final.gds $(REV2_RESULTS)/6_final.odb flow/config.mk \
	        flow/finish_gds.py $(BASE_RESULTS)/6_final.gds; then \
	    echo "rev2: merged layout up to date"; \
	else \
	    $(ORFS_REV2) do-gds; \
	    $(MAKE) -f flow/flow.mk flow-gds FLOW_RESULTS=$(REV2_RESULTS) \
	        FLOW_GDS_FRONT_END=$(BASE_RESULTS)/6_final.gds; \
	    $(STAMP) write $(REV2_RESULTS)/6_final.gds $(REV2_RESULTS)/6_final.odb flow/config.mk \
	        flow/finish_gds.py $(BASE_RESULTS)/6_final.gds; \
	fi

# ==============================================================================
# New paths
# ==============================================================================
# Setup and hold through every net of the patch, at each corner and mode, on
# the newest sign-off parasitics of that corner
PATCH_SIGNOFF ?= build/signoff
PATCH_WORK     = build/checks/patch

.PHONY: report-patch-paths
report-patch-paths:
	mkdir -p $(PATCH_WORK)
	status=0; \
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    spef=$$(ls -t $(PATCH_SIGNOFF)/*/parasitics/$$corner.spef 2>/dev/null | head -1); \
	    if [ -z "$$spef" ]; then echo "patch-paths: FAIL, no sign-off parasitics at $$corner"; exit 1; fi; \
	    for mode in func shift; do \
	        PATCH_CORNER=$$corner PATCH_MODE=$$mode PATCH_DB=$(LAYOUT_RESULTS)/6_final.odb PATCH_SPEF=$$spef \
	            openroad -no_init -threads 4 -exit scripts/patch_paths.tcl \
	            > $(PATCH_WORK)/$$corner.$$mode.log 2>&1 || status=1; \
	        grep '^patch-paths' $(PATCH_WORK)/$$corner.$$mode.log || status=1; \
	    done; \
	done; \
	exit $$status

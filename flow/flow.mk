# ------------------------------------------------------------------------------
# flow.mk : place-and-route targets through OpenROAD-flow-scripts
# ------------------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
FLOW_WORK      ?= $(CURDIR)/build/flow
FLOW_CORES     ?= 4
FLOW_RESULTS    = $(FLOW_WORK)/results/ihp-sg13g2/kivu_tdc/base
FLOW_REPORTS    = $(FLOW_WORK)/reports/ihp-sg13g2/kivu_tdc/base
FLOW_LOGS       = $(FLOW_WORK)/logs/ihp-sg13g2/kivu_tdc/base

# The flow's own rules are not safe for parallel make, so its stages run one
# at a time even when the caller runs with -j.
ORFS = env TMPDIR=/tmp $(MAKE) -j1 -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(FLOW_CORES) \
       OPENROAD_EXE=$(shell command -v openroad) \
       YOSYS_EXE=$(shell command -v yosys)

OPENROAD_BATCH = openroad -no_init -threads $(FLOW_CORES) -exit

.PHONY: flow-lef flow-synth flow-cells flow-floorplan flow-global-place flow-place \
        flow-cts flow-global-route flow-route flow-congestion flow-final flow-check \
        flow-image flow-final-image flow-clean

# ==============================================================================
# Views
# ==============================================================================
flow-lef: views/tdc_interp.lef

views/tdc_interp.lef: flow/tdc_interp_lef.tcl
	tclsh $< $@

# ==============================================================================
# Stages
# ==============================================================================
# The SDC sources its helpers and the functional constraints from its own
# folder, and the flow reads a copy of it in the results folder, so they are
# copied there first.
flow-synth: views/tdc_interp.lef
	mkdir -p $(FLOW_RESULTS)
	cp constraints/common.tcl constraints/func.sdc $(FLOW_RESULTS)/
	$(ORFS) synth

flow-cells: flow-synth
	FLOW_RESULTS=$(FLOW_RESULTS) $(OPENROAD_BATCH) flow/count_cells.tcl

flow-floorplan: flow-synth
	$(ORFS) floorplan

flow-global-place: flow-floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

flow-place: flow-floorplan
	$(ORFS) place

flow-cts: flow-place
	$(ORFS) cts

flow-global-route: flow-cts
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb

flow-route: flow-global-route
	$(ORFS) route

flow-final: flow-route $(FLOW_WORK)/views/tdc_interp.gds
	$(ORFS) finish
	$(MAKE) -f flow/flow.mk flow-gds

$(FLOW_WORK)/views/tdc_interp.gds: views/tdc_interp.lef flow/interp_gds.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/interp_gds.py $< $@

# ==============================================================================
# Seal ring, fill and the merged layout
# ==============================================================================
# The flow's merged layout gets the kit's seal ring at the die edge and the
# density fill, both drawn flat in the top cell, and replaces 6_final.gds.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_GDS    = $(FLOW_WORK)/seal/sealring.gds

# A metal-only revision names its base's merged layout here, whose Activ and
# GatPoly fill it takes as it stands
FLOW_GDS_FRONT_END ?=

.PHONY: flow-gds
flow-gds:
	mkdir -p $(dir $(SEAL_GDS))
	set -- $$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' \
	    $(FLOW_RESULTS)/6_final.def); width=$$1; height=$$2; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz \
	    -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$height -rd height=$$width -rd output=$(SEAL_GDS)
	klayout -zz -r flow/finish_gds.py -rd input=$(FLOW_RESULTS)/6_1_merged.gds \
	    -rd seal=$(SEAL_GDS) -rd output=$(FLOW_RESULTS)/6_final.gds -rd top=kivu_tdc \
	    $(if $(FLOW_GDS_FRONT_END),-rd front_end=$(FLOW_GDS_FRONT_END))

flow-congestion: flow-place
	CONGESTION_DB=$(FLOW_RESULTS)/3_place.odb CONGESTION_REPORT=$(FLOW_REPORTS)/congestion_place.rpt \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    $(OPENROAD_BATCH) flow/congestion.tcl > $(FLOW_LOGS)/congestion_place.log

# ==============================================================================
# Checks and pictures
# ==============================================================================
# Global placement still overlaps the halo edges, so the keep-outs are held
# on the legalized database.
flow-check: flow-place
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG=flow/config.mk \
	    $(OPENROAD_BATCH) scripts/check_floorplan.tcl

PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
IMAGE_LEFS   = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
               $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
               views/tdc_interp.lef

flow-image: flow-place
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_WORK)/kivu_tdc_placed.def' \
	    | $(OPENROAD_BATCH)
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_WORK)/kivu_tdc_placed.def \
	    $(FLOW_WORK)/kivu_tdc_placed.png $(IMAGE_LEFS)

# The picture in the README: the merged layout with seal ring and fill, with
# the fill and lower metals hidden (flow/final_image.py)
FINAL_IMAGE_GDS ?= $(FLOW_RESULTS)/6_final.gds

flow-final-image:
	$(PYTHON_EXE) flow/final_image.py $(FINAL_IMAGE_GDS) doc/kivu_tdc_layout.png \
	    $(KIT_KLAYOUT)/tech/sg13g2.lyp

flow-clean:
	$(ORFS) clean_all

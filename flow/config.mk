# ------------------------------------------------------------------------------
# config.mk : flow settings for kivu_tdc on ihp-sg13g2
# ------------------------------------------------------------------------------

export KIVU_FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export KIVU_ROOT      := $(abspath $(KIVU_FLOW_DIR)/..)
KIVU_SRAM_DIR         := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIVU_SRAM             := RM_IHPSG13_2P_512x32_c2_bm_bist

export DESIGN_NAME     = kivu_tdc
export DESIGN_NICKNAME = kivu_tdc
export PLATFORM        = ihp-sg13g2

# ==============================================================================
# Inputs
# ==============================================================================
KIVU_INTERP_LIB_DIR   ?= $(KIVU_ROOT)/views

export VERILOG_FILES  ?= $(sort $(wildcard $(KIVU_ROOT)/rtl/*.sv))
# Place and route read the functional constraints through flow.sdc, which adds
# a slew margin for repair; sign-off reads func.sdc and shift.sdc themselves.
export SDC_FILE       ?= $(KIVU_ROOT)/constraints/flow.sdc

export ADDITIONAL_LEFS = $(KIVU_SRAM_DIR)/lef/$(KIVU_SRAM).lef \
                         $(KIVU_ROOT)/views/tdc_interp.lef
# The interpolator is a black box. Its layout holds only the abstract's pins,
# made from the LEF in the work folder by flow/interp_gds.py.
export ADDITIONAL_GDS  = $(KIVU_SRAM_DIR)/gds/$(KIVU_SRAM).gds \
                         $(WORK_HOME)/views/tdc_interp.gds

export ADDITIONAL_SLOW_LIBS = $(KIVU_SRAM_DIR)/lib/$(KIVU_SRAM)_slow_1p08V_125C.lib \
                              $(KIVU_INTERP_LIB_DIR)/tdc_interp_slow.lib
export ADDITIONAL_TYP_LIBS  = $(KIVU_SRAM_DIR)/lib/$(KIVU_SRAM)_typ_1p20V_25C.lib \
                              $(KIVU_INTERP_LIB_DIR)/tdc_interp_typ.lib
export ADDITIONAL_FAST_LIBS = $(KIVU_SRAM_DIR)/lib/$(KIVU_SRAM)_fast_1p32V_m55C.lib \
                              $(KIVU_INTERP_LIB_DIR)/tdc_interp_fast.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Setup at the slow corner, hold at slow and fast
export CORNERS        = slow fast
export LIB_FILES      = $(SLOW_LIB_FILES)

# ==============================================================================
# Synthesis
# ==============================================================================
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_HIERARCHICAL  = 0
export ABC_AREA            = 1
export REMOVE_ABC_BUFFERS  = 1

# Pads are instantiated by hand and never picked by mapping or repair
export DONT_USE_CELLS        += sg13g2_IOPad*
export SYNTH_CANONICALIZE_TCL = $(KIVU_FLOW_DIR)/synth_keep_pads.tcl

# ==============================================================================
# Floorplan
# ==============================================================================
# The outline is fixed at RTL freeze: 2,465 x 2,560 um, the die that a 52%
# start utilization gave, with the height that the east pad row needs.
# floorplan_size.tcl derives the core inside it and reports the utilization.
export KIVU_DIE_WIDTH         = 2465
export KIVU_DIE_HEIGHT        = 2560
export KIVU_START_UTILIZATION = 52
export KIVU_RING_GAP          = 60

export PRE_FLOORPLAN_TCL  = $(KIVU_FLOW_DIR)/floorplan_size.tcl
export FOOTPRINT_TCL      = $(KIVU_FLOW_DIR)/pad_ring.tcl
export MAKE_TRACKS        = $(KIVU_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL      = $(KIVU_FLOW_DIR)/fastroute.tcl

# Scan flops replace plain ones here (KIVU_SCAN_TCL), because scan_replace
# crashes once the power grid is built
export KIVU_SCAN_TCL        ?= $(KIVU_FLOW_DIR)/scan_replace.tcl
export KIVU_SCAN_STITCH_TCL ?= $(KIVU_FLOW_DIR)/scan_stitch.tcl
export POST_FLOORPLAN_TCL   ?= $(KIVU_SCAN_TCL)

# Pads take their signal from the top ports, so no port buffers
export DONT_BUFFER_PORTS  = 1

# ==============================================================================
# Macros
# ==============================================================================
export KIVU_MACRO_HALO     = 40
export MACRO_PLACE_HALO    = $(KIVU_MACRO_HALO) $(KIVU_MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(KIVU_FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(KIVU_FLOW_DIR)/tapcell.tcl

# ==============================================================================
# Power grid
# ==============================================================================
export PDN_TCL            = $(KIVU_FLOW_DIR)/pdn.tcl

# ==============================================================================
# Placement
# ==============================================================================
# Timing-driven mode starts by removing buffers and resizing the netlist that
# the scan scripts have stitched, so it is turned off once scan is inserted.
export GPL_TIMING_DRIVEN      ?= 1
export GPL_ROUTABILITY_DRIVEN  = 1
export PLACE_DENSITY           = 0.60

# Chains are stitched by location after global placement (KIVU_SCAN_STITCH_TCL).
# The pass without I/Os that usually comes first is skipped, because the pad
# ring places every pin, so cells have no position before this point. The
# spare cell clusters are added in the same hook.
export POST_GLOBAL_PLACE_TCL  ?= $(KIVU_FLOW_DIR)/post_global_place.tcl
# SRAM interface registers are held at their pins during global placement
export PRE_GLOBAL_PLACE_TCL   ?= $(KIVU_FLOW_DIR)/macro_registers.tcl
export PRE_RESIZE_TCL          = $(KIVU_FLOW_DIR)/pre_resize.tcl

# ==============================================================================
# Clock tree
# ==============================================================================
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay
# at 8 sinks. Tree wires are buffered every 100 um, since 200 um saved
# insertion but cost skew and macro-to-register skew (run 05). The tree
# builder balances its branches with dummy loads.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -root_buf sg13g2_buf_16 $(KIVU_CTS_DUMMY)

# At 1, the tree is built without dummy loads and sized to its loads
# (clock_gate_split.tcl ahead of the tree, clock_sizing.tcl after it). Run 21
# measured 19% less clock power with it, but from the release's placement
# the skew at the tree stage rose from 0.33 to over 0.6 ns, so it is off.
export KIVU_CLOCK_SIZING          ?= 0
ifeq ($(KIVU_CLOCK_SIZING),1)
export PRE_CTS_TCL                 = $(KIVU_FLOW_DIR)/clock_gate_split.tcl
export KIVU_CTS_DUMMY             ?= -dont_use_dummy_load
export KIVU_GATE_LIMIT            ?= 0.10
export KIVU_GATE_ROUNDS           ?= 6
export KIVU_READ_GATE_OFFSET      ?= -0.15
endif
export KIVU_CTS_DUMMY             ?=
export KIVU_GATE_LIMIT            ?= 0.15
export KIVU_GATE_ROUNDS           ?= 4
export KIVU_READ_GATE_OFFSET      ?= 0.0
export KIVU_GATE_STAY             ?= 0
export KIVU_CLOCK_BY_LOAD         ?= 1
export KIVU_CLOCK_LEAF_LEAST       = sg13g2_buf_2
export KIVU_CLOCK_BRANCH_LEAST     = sg13g2_buf_16
export KIVU_CLOCK_LIFT            ?= 0
export KIVU_CLOCK_REPARENT_REACH  ?= 300
export KIVU_CLOCK_ROUNDS          ?= 10

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again before timing repair in POST_CTS_TCL,
# which also balances gated branches and macro clock pins (clock_balance.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export KIVU_SDC               = $(KIVU_ROOT)/constraints/flow.sdc
# Shift-mode hold is repaired after the functional repair in POST_CTS_TCL and
# POST_GLOBAL_ROUTE_TCL, with these constraints loaded in turn.
export KIVU_SHIFT_SDC         = $(KIVU_ROOT)/constraints/shift.sdc
export KIVU_SHIFT_HOLD_MARGIN = 0.15
export POST_CTS_TCL           = $(KIVU_FLOW_DIR)/post_cts.tcl
# At 1, POST_CTS_TCL orders the scan chains by the clock tree ahead of every
# hold repair (scan_reorder.tcl), which took the hold buffers from 2,143 to
# 679 in run 20.
export KIVU_SCAN_REORDER     ?= 1

# ==============================================================================
# Timing repair
# ==============================================================================
export SETUP_SLACK_MARGIN = 0.10
export HOLD_SLACK_MARGIN  = 0.10
# Capacitance repair keeps 15% below each pin's limit: sign-off's extraction
# read up to 10% more than the flow's on the nets of run 10, whose 4 pins
# over the limit passed the flow's own check.
export CAP_MARGIN         = 15
# Slew repair keeps 20% below each limit, the SDC's 1.0 ns and the macro
# pins' own 0.6 ns: a readout-FIFO data pin read 0.714 ns at sign-off in run
# 10 where the flow saw it inside its limit.
export SLEW_MARGIN        = 20

# ==============================================================================
# Routing
# ==============================================================================
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

# Diodes on the nets across the edges of the interpolator and the SRAMs,
# whose abstracts have no antenna areas, ahead of global routing and the
# router's own repair
export PRE_GLOBAL_ROUTE_TCL  = $(KIVU_FLOW_DIR)/macro_antenna.tcl
export POST_GLOBAL_ROUTE_TCL = $(KIVU_FLOW_DIR)/post_global_route.tcl

# Decap takes free row sites before detailed routing, spread along each row.
# Gaps narrower than the smallest decap stay empty, so the row target is set
# above the 8% floor. 12% places about what run 18 placed at 14% when only
# the start of each free gap was filled (11.6%, 166,934 um2; 12.3% and
# 176,300 um2 with the spread placement on run 18's routed database), and
# leaves the ECO the free sites that it had there.
export KIVU_DECAP_PCT       = 12
export KIVU_DECAP_MIN_PCT   = 8
export PRE_DETAIL_ROUTE_TCL = $(KIVU_FLOW_DIR)/decap_insert.tcl

# ==============================================================================
# Finishing
# ==============================================================================
# Decap cells placed after routing break M1.b beside the wires, so the filler
# pass uses plain fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Timing ECO on the routed database (eco.tcl), in the density-fill stage,
# which only copies 5_route.odb since the flow's own fill is off. The final
# stage drops FILL_CELLS, so the ECO has its own copy.
export POST_DENSITY_FILL_TCL = $(KIVU_FLOW_DIR)/eco.tcl
export KIVU_ECO_FILL_CELLS   = $(FILL_CELLS)
export KIVU_ECO_SETUP_MARGIN = 0.45
export KIVU_ECO_HOLD_MARGIN  = 0.05
# Shift hold is repaired to 0.10 ns and accepted from 0.05 ns: run 15's
# port path read +0.02 ns here and -0.011 ns at sign-off.
export KIVU_ECO_SHIFT_HOLD_MARGIN = 0.10
export KIVU_ECO_SHIFT_HOLD_TARGET = 0.05
# Repair rounds, each on a fresh extraction of the routed wires
export KIVU_ECO_ROUNDS       = 3
# The kit's OpenRCX rules, which sign-off's extraction reads (its parasitics
# log names them), rather than the platform's, which read 10% less
# capacitance (240 against 267 fF) on the window-search net that missed
# setup in run 10
export KIVU_ECO_RCX_RULES    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# Capacitance of each corner against the rules' nominal, as sign-off's
# corner SPEFs give it (their *C_UNIT: 1.12 pF at slow, 0.88 pF at fast,
# resistance unscaled). At nominal the ECO read the search loop 0.27 ns
# above sign-off (runs 20, 21).
export KIVU_ECO_SLOW_C_SCALE = 1.12
export KIVU_ECO_FAST_C_SCALE = 0.88

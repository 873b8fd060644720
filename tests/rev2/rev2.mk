# ==============================================================================
# rev2.mk : the revision 2 bench (tb/rev2_tb.sv) on this RTL and on release 1.2's
# ==============================================================================
# make -f tests/rev2/rev2.mk rev2-bench        every case passes on the RTL here
# make -f tests/rev2/rev2.mk rev2-bench-rev1   every case fails on release 1.2's
#                                             RTL, taken from git (0b54bb0)
#
# Both build the bench with signoff's Verilator command line for its bench
# (bench/build.log.cmd of a signoff run) and run each case from the project
# root as signoff does, with +verilator+seed+1 and +period_ns=8.5 last. The
# memory and cell models are those signoff compiles: the kit's SRAM model, the
# interpolator's macro model from the tree under test, and the pad and cell
# models below, which signoff derives from Liberty. Work files stay under
# build/rev2_bench.
#
# A case passes when its last line is BENCH PASS with no BENCH FAIL, %Error or
# failed assertion. On release 1.2 a case counts as failed only if it ran to
# its end (RUN COMPLETE) and failed on register reads alone (MISMATCH lines,
# no other ERROR), each differing from revision 2 in STATUS bit 7 (000080) or
# in CHIP_ID's revision field (000003); a build error, crash, hang or any
# other error fails the target, since the case did not show the revision 1
# behaviour.

REV2B_WORK    := build/rev2_bench
REV2B_COMMIT  := 0b54bb0
REV2B_CASES   := reset_clear full_eight leave_one edge_enter edge_leave ro_reset chip_id
REV2B_PDK     ?= $(if $(PDK_ROOT),$(PDK_ROOT),/opt/pdk)
REV2B_SRAM    := $(REV2B_PDK)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
REV2B_JOBS    ?= 4
REV2B_PERIOD  ?= 8.5

# RTL files in design.json order, from the tree given as $1
rev2b_rtl = $$(python3 -c 'import json,sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(1))

define REV2B_CELLS
bit so_cells_on = 0;
module sg13g2_IOPadIOVdd();
endmodule
module sg13g2_IOPadIOVss();
endmodule
module sg13g2_IOPadIn(output wire p2c, input wire pad);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA(output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd();
endmodule
module sg13g2_IOPadVss();
endmodule
module sg13g2_dfrbp_1(output wire Q, output wire Q_N, input wire CLK, input wire D, input wire RESET_B);
  logic state0; always @(posedge CLK or negedge RESET_B or posedge so_cells_on) if (~RESET_B) state0 <= 1'b0; else state0 <= D;
  initial so_cells_on = 1;
  assign Q = state0;
  assign Q_N = ~state0;
endmodule
module sg13g2_mux2_1(output wire X, input wire A0, input wire A1, input wire S);
  assign X = ((~S & A0) | (S & A1));
endmodule
module sg13g2_mux2_2(output wire X, input wire A0, input wire A1, input wire S);
  assign X = ((~S & A0) | (S & A1));
endmodule
module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic statet; always_latch if ((((1'b1 & ~CLK) & ~GATE) & ~SCE)) statet = 1'b0; else if ((((1'b1 & ~CLK) & ~GATE) & SCE)) statet = 1'b1; else if ((((1'b1 & ~CLK) & GATE) & ~SCE)) statet = 1'b1; else if ((((1'b1 & ~CLK) & GATE) & SCE)) statet = 1'b1; else if ((1'b1 & CLK)) ;
  assign GCLK = (CLK & statet);
endmodule
module sg13g2_tiehi(output wire L_HI);
  assign L_HI = 1'b1;
endmodule
module sg13g2_tielo(output wire L_LO);
  assign L_LO = 1'b0;
endmodule
endef
export REV2B_CELLS

# $1 work folder, $2 tree whose rtl/, views/ and design.json are simulated.
# The bench and the model package come from this tree in both cases.
define rev2b_build
	rm -rf $(1)/obj $(1)/models.sv $(1)/cells.sv $(1)/build.log
	mkdir -p $(1)
	printf '%s\n' "$$REV2B_CELLS" > $(1)/cells.sv
	{ echo '/* verilator coverage_off */ /* verilator tracing_off */'; \
	  echo '`default_nettype wire'; echo '`timescale 1ns/1ps'; \
	  cat $(REV2B_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v; echo; \
	  echo '`default_nettype wire'; echo '`timescale 1ns/1ps'; \
	  echo '`include "$(abspath $(2))/views/tdc_interp_model.sv"'; \
	  echo '`default_nettype wire'; echo '`timescale 1ns/1ps'; \
	  cat $(REV2B_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; echo; \
	  cat $(1)/cells.sv; \
	  echo '`default_nettype wire'; echo '`timescale 1ns/1ps'; } > $(1)/models.sv
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	    --Mdir $(1)/obj --cc --main --exe --prefix Vbench --top-module rev2_tb -o bench \
	    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	    -I$(2)/model -I$(2)/rtl -I$(2) -Itb -Imodel \
	    $(1)/models.sv $(call rev2b_rtl,$(2)) model/kivu_model.sv tb/rev2_tb.sv \
	    > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
	make -s -C $(1)/obj -f Vbench.mk -j $(REV2B_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	    >> $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

# Runs every case with bench $1/obj/bench into $1/run.test=CASE.log, up to
# REV2B_JOBS at once, then judges each log with $2 (pass or fail expected) and
# closes with '$3: N passed, N failed', a case that fails as it should on
# release 1.2 counting as passed there
define rev2b_run
	rm -f $(1)/run.test=*
	printf '%s\n' $(REV2B_CASES) | xargs -P $(REV2B_JOBS) -I{} sh -c \
	    'prlimit --fsize=50000000 --core=0 --stack=1000000000 $(1)/obj/bench +verilator+seed+1 \
	     +test={} +period_ns=$(REV2B_PERIOD) > $(1)/run.test={}.log 2>&1; echo $$? > $(1)/run.test={}.rc'
	passed=0; failed=0; \
	for c in $(REV2B_CASES); do \
	    log=$(1)/run.test=$$c.log; rc=$$(cat $(1)/run.test=$$c.rc); \
	    last=$$({ grep -v -e '^- ' -e '^ *$$' $$log || true; } | tail -1); \
	    errors=$$(grep -c -e '^ERROR ' -e '%Error' -e 'Assertion failed' -e 'watchdog' $$log || true); \
	    mism=$$(grep -c '^MISMATCH' $$log || true); \
	    other=$$({ grep '^MISMATCH' $$log || true; } | { grep -c -v -e 'differs in 000080)' -e 'differs in 000003)' || true; }); \
	    if [ "$(2)" = pass ]; then \
	        if [ "$$rc" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log \
	           && [ "$$errors" = 0 ] && [ "$$mism" = 0 ]; then \
	            verdict=pass; passed=$$((passed + 1)); \
	        else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    else \
	        if [ "$$rc" = 0 ] && [ "$$last" = "BENCH FAIL" ] && grep -q '^RUN COMPLETE' $$log \
	           && [ "$$errors" = 0 ] && [ "$$mism" -gt 0 ] && [ "$$other" = 0 ]; then \
	            verdict="fails as it should"; passed=$$((passed + 1)); \
	        else verdict="DID NOT FAIL ON ITS CHECKS"; failed=$$((failed + 1)); fi; \
	    fi; \
	    echo "rev2: $$c: $$verdict (exit $$rc, last line '$$last', $$mism mismatches, $$errors other errors)"; \
	    { grep '^MISMATCH' $$log || true; } | sed -n '1,3s/^/    /p'; \
	done; \
	echo "$(3): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: rev2-bench rev2-bench-rev1

rev2-bench:
	$(call rev2b_build,$(REV2B_WORK)/rev2,.)
	$(call rev2b_run,$(REV2B_WORK)/rev2,pass,rev2-bench)

rev2-bench-rev1:
	rm -rf $(REV2B_WORK)/rev1
	mkdir -p $(REV2B_WORK)/rev1/tree
	git archive $(REV2B_COMMIT) rtl model tb views design.json | tar -x -C $(REV2B_WORK)/rev1/tree
	$(call rev2b_build,$(REV2B_WORK)/rev1,$(REV2B_WORK)/rev1/tree)
	$(call rev2b_run,$(REV2B_WORK)/rev1,fail,rev2-bench-rev1)

# Builds the bench on any tree with rtl/, views/ and design.json (for hand-made
# mutants of the revision 2 logic): REV2B_TREE, into REV2B_TREE_WORK/obj
.PHONY: rev2-bench-tree
rev2-bench-tree:
	$(call rev2b_build,$(REV2B_TREE_WORK),$(REV2B_TREE))

===================================================
Run 11: Repair Margins, Shift Hold and Clock Sinks
===================================================

1 Setup
=======

``make flow-final FLOW_CORES=8`` in a clean clone, from synthesis to the
merged layout. Synthesis to global placement ran from commit fdcc11b; the
clone took commits 4fe2e23 (shift-hold mode swap) and 676d730 (20% slew
margin) before placement repair and the clock tree began, so every stage
from ``3_4_place_resized`` on ran with the files of 676d730. The stages
before it read none of the files that those two commits changed.

What changed against run 09 (the database of run 10), each from a line of
run 10's sign-off:

- ``constraints/flow.sdc``: place and route read the functional constraints
  with ``set_max_transition 1.0``, because run 10's worst setup path crossed
  a 3.94 ns slew (``_35188_/Y``, 267 fF after extraction, a net taken round
  a hit-buffer macro row) that the flow had read as legal.
- ``SLEW_MARGIN = 20`` and ``CAP_MARGIN = 15``: macro input slews (0.714 ns
  against 0.595 ns) and read-register loads (327 fF against 300 fF) over
  their limits at sign-off only.
- ``flow/shift_hold.tcl``: hold repair with the shift constraints after the
  functional repair, after the tree and after global routing, for the 25
  shift-mode hold misses of run 10.
- ``flow/pre_resize.tcl`` frees ``test_mode`` for placement repair; its pad
  output had a 1.53 ns slew against 1.2 ns.
- ``flow/clock_balance.tcl`` moves registers that the tree builder hung on
  trunk nets to the nearest leaf of their tree; run 10's one clock-slew miss
  (179 ps against 150 ps) sat at the end of a 913 um trunk branch.

2 Tool Output
=============

Flow (``4_1_cts.log``, ``5_1_grt.log``, ``6_finish.rpt``)::

    Clock balance: 16 registers on trunk nets moved to leaves
    Shift mode before hold repair (tree):      worst slack min -0.36
    Shift mode after hold repair (tree):       worst slack min 0.15   (1,286 buffers)
    Shift mode before hold repair (global route): worst slack min -0.31
    Shift mode after hold repair (global route):  worst slack min 0.15
    Global route: no overflow, 11.69% of routing resources used
    Detailed route: 0 violations (33 min on 8 threads)
    finish: worst slack max 0.48, tns 0, setup and hold violation count 0

Readout-FIFO and hit-buffer macro clock pins against their read registers
(flow clock report, slow corner)::

    hb_bank0..3  offsets 0.079, 0.038, 0.120, 0.036 ns
    rf_bank0     core_clk 0.034 ns, ro_clk 0.124 ns
    rf_bank1     core_clk 0.128 ns, ro_clk 0.103 ns

``signoff run --only slack,electrical,clocks`` on the routed database::

    FAIL  slack        41 of 43 items passed
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
            fail hold/shift/slow_1p08V_125C: -0.28205 ns (at least 0), ro_ready to u_core.u_ro_port.ro_valid$_DFFE_PN0P_/D; 2 of 17936 endpoints miss
    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*: nothing fails under the pending row kivu_tdc:clocks:slew/*: remove the row
    OPEN  electrical   13 of 19 items passed
            slew: hb_bank3 B_BIST_ADDR[1] 0.6228 ns, rf_bank1 A_DIN[29] 0.607 ns (at most 0.5952)
            capacitance: hb_bank2 B_DOUT[5] 79.62 fF, B_DOUT[4] 71.76 fF (at most 64)
    figures: period_ns=8.5 setup_slack_ns=0.20454 hold_slack_ns=-0.28205

3 Diagnosis
===========

- Setup is met at the slow corner (+0.20 ns, from -1.49 ns), and the clock
  slew miss is gone. Both pending rows are removed.
- Shift hold: the two misses are port paths (``ro_ready`` to ``ro_valid``,
  -0.28 ns; ``ro_rst_n`` to its core-side synchronizer, -0.005 ns). The
  shift repair of this run left port paths out, on a reading of run 10's
  report that no longer held once the port delays counted from the clock
  pad. The repair now keeps them (commit 98cf574).
- Electrical: two macro input slews 2 to 5% over and two SRAM output pins
  over the macro's own 64 fF limit. The flow's estimates saw neither.

The run's figures: 58% utilization (design area 1,781,109 um2), worst
data slew in the flow 1.51 ns.

4 Next Fixes
============

Run 12 applies the timing ECO stage to this routed database, which repairs
on extracted parasitics and keeps port paths in the shift repair.

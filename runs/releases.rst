==================
Kivu-TDC Releases
==================

A release is one commit whose ``make signoff``, from a clean checkout with
its own build folder, builds the layout that the release names. The
commands below ran on that layout. The README carries the release table; this
record keeps what each release left open and how it was reached.

1 Release 1.1
=============

Release 1.1 is the layout of run 19 at commit 14e7d20 (record
``19_decap_spread.rst``), with the records of its runs and the hand-off's
scan chain view in the commits after it.

================================== ==================================================
Command                            Verdict
================================== ==================================================
``make signoff`` (clean clone)     Flow and merged GDS built; sign-off
                                   ``SIGNOFF OPEN``, 28 passed, open: routing
                                   (``tool:`` row); every own check of that time
                                   passed; exit 0
``make handoff``,                  Every view built and read back, 14 checks in
``make handoff-bad``               122 s; each read-back failing on its bad case
``signoff run --release``          Not run on this layout. On run 18's it gave
                                   ``SIGNOFF FAIL`` on the top-layer check alone,
                                   which a release cannot leave open
================================== ==================================================

The commits after 14e7d20 and up to 0c320d2 changed flow files in ways that
left the layout unchanged: the scan reorder stood behind
``KIVU_SCAN_REORDER``, then 0 by default; the ECO's antenna rounds make room
for a diode only from the second round, and run 19's ECO found no antenna
violation; and the scan simulation and the hand-off read the stitch's chain
report where the tree stage wrote none. The tree stage and the ECO stage at
commit 369b0ea, rerun from run 19's databases (8 threads), wrote databases
with the SHA-1 of run 19's (``4_1_cts.odb`` 82055a07, ``6_1_fill.odb``
2faff01a).

Items left open with release 1.1:

- Sign-off's top-layer check counts the 56 bond pads on TopMetal2 of any
  padded chip (``core_clk`` at 2065, 2455 um and 55 more). It was tried again
  with ``signoff`` 1.6d on run 18's layout with the same result. ``make
  check-layers`` stands in and passes.
- 2,143 hold buffers (34,962 um2), 1,535 of their loads on scan data inputs,
  caused by the scan order against the clock tree. Run 20 showed the fix.
- The readout-FIFO read ports were not covered by the macro clock-pin check.
  With the check extended to them, run 19's layout misses the 0.15 ns budget
  at the slow corner (rf_bank0, 0.273 ns, its read registers early against
  the delay stages that the balance had put ahead of ``B_CLK``).

The RTL freeze holds for ``rtl/`` with one change under it, at commit
6233eb5: the channels record no edge while the memory test runs (review row
T5 of the design review notes). A bench case from the review of the plan
changes (test=mbist_acq) had found hits written 3,800 cycles after their
trailing edges against the bound of 151 when ``ACQ_EN`` was set during a
test.

2 Release 1.2
=============

Release 1.2 is the layout of run 22 at commit 0b54bb0 (record
``22_release_1_2.rst``), built by ``make signoff FLOW_CORES=6`` in a clean
clone with its own build folder. It is the layout of record.

================================== ==================================================
Command                            Verdict
================================== ==================================================
``make signoff`` (clean clone,     Flow and merged GDS built; sign-off ``SIGNOFF OPEN``, 28 passed, open: routing (``tool:`` row); every own check passed
commit 0b54bb0)
``make handoff``,                  Every view built and read back, 14 checks in 128 s; 9 checks fail on their 10 bad cases
``make handoff-bad``
``signoff run --release``          ``SIGNOFF FAIL``, 29 passed, failed: routing
                                   (``tool:`` row) alone, with ``runs/signoff.csv``
                                   holding the recorded figures; a first run beside
                                   the recording run also failed record against
                                   release 1.1's figures
================================== ==================================================

Items left open with release 1.2:

- Sign-off's top-layer check counts the 56 bond pads on TopMetal2 of any
  padded chip; ``signoff`` 1.6d gave the same count on both builds of run
  22. ``make check-layers`` stands in and passes. ``signoff run --release``
  cannot pass while it stays open.
- Clock power (24.5 mW against 16 mW) and clock-tree cells (2,563 against
  1,200), missed after three attempts (run 21 record, section 3), and total
  power (59.7 mW against 52 mW), which follows the clock.

Earlier attempts at 1.2: run 21 (``make signoff FLOW_CORES=8`` in a clean
clone of commit 360638a, record ``21_clock_tree.rst``) reached the merged
GDS, and sign-off failed on the equivalence of four SRAM read clock pins and
on the workload run on the final netlist: the tree stage had moved the hit
buffer's read clocks onto the gated leaves of their read registers. Commit
24abce8 restricts that move to leaves of the pin's own clock; a clean ``make
signoff`` of commit 90feef6 with it gave ``SIGNOFF OPEN``, 28 passed, open:
routing (``tool:`` row), with every own check passing (run 22 record,
section 5), with setup at +0.318 ns, under the +0.40 ns target, because the
ECO then read the slow corner at the nominal capacitance.

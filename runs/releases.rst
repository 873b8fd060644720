==================
Kivu-TDC Releases
==================

A release is one commit whose ``make signoff``, from a clean checkout with
its own build folder, builds the layout that the release names. The
commands below ran on that layout. The README carries the release table and
the figures of the layout of record. This record keeps what each release
left open and how it was reached, with the figures of release 1.1 and the
power and area recovery of release 1.2. Release 1.3 is the layout of
record.

1 Release 1.1
=============

Release 1.1 is the layout of run 19 at commit 14e7d20 (run 19 record), with the records of its runs and the hand-off's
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

Release 1.1's figures against the specification's targets are given below,
from run 19's layout.

============================================ ======================== ==============================================
Target                                       Limit                    Release 1.1 (run 19)
============================================ ======================== ==============================================
Setup, ``core_clk`` 8.5 ns, slow corner      slack >= 0               +0.280 ns
Hold, func, slow and fast                    slack >= 0               +0.237 ns slow, +0.109 ns fast
Hold, shift, slow and fast                   slack >= 0               +0.237 ns slow, +0.109 ns fast
Slew, capacitance, fanout                    kit and macro limits     none over
Clock slew, port skew                        150 ps, per clock        met
Core clock skew over every sink              0.6 ns                   0.521 ns slow, 0.341 typical, 0.248 fast
Core clock insertion from the pad            3.5 ns                   2.906 ns slow
SRAM read clock pins to their read           0.15 ns                  0.085 ns hit buffer, 0.273 ns rf_bank0
registers
Merge throughput per channel                 4,900 khits/s            4,901 khits/s
Trailing edge to buffer write, no            9 cycles                 at most 9 in every bench run
contention
Die area (outline fixed at RTL freeze)       6,310,400 um2            2,465 x 2,560 um
Starting utilization                         52%                      52.52%
Decap share of row area, spread              8%, every 200 um window  12.26%, 0 of 4,200 windows without
Spare-cell distance                          200 um                   145.2 um
TopMetal2 wide-line spacing (TM2.bR)         5 um                     5.00 um
Static IR drop per rail at peak              1.6%                     0.40% VDD, 0.40% VSS
Antennas, router's checker and stricter      none over                none over
deck (ratio 220)
LVS, DRC on the merged, filled GDS           clean                    clean
Signals on Metal1 to Metal5                  no net above             none above Metal5 (sign-off counts the 56
                                                                      bond pads, ``tool:`` row)
Scan chains, memory test, reset on the       pass                     3 x 1,890 flops shift through, faults
final netlist                                                         reported, no unknown output
Mutants, coverage                            26 of 30, 14 of 20; 90%  29 of 30, 20 of 20; 100% lines, 99.7% branches
============================================ ======================== ==============================================

2 Release 1.2
=============

Release 1.2 is the layout of run 22 at commit 0b54bb0 (run 22 record),
built by ``make signoff FLOW_CORES=6`` in a clean clone with its own build
folder. It is revision 1 of the part and the base of release 1.3.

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
clone of commit 360638a, run 21 record) reached the merged
GDS, and sign-off failed on the equivalence of four SRAM read clock pins and
on the workload run on the final netlist: the tree stage had moved the hit
buffer's read clocks onto the gated leaves of their read registers. Commit
24abce8 restricts that move to leaves of the pin's own clock; a clean ``make
signoff`` of commit 90feef6 with it gave ``SIGNOFF OPEN``, 28 passed, open:
routing (``tool:`` row), with every own check passing (run 22 record,
section 5), with setup at +0.318 ns, under the +0.40 ns target, because the
ECO then read the slow corner at the nominal capacitance.

2.1 Power and area recovery
---------------------------

Release 1.2 orders the scan chains by the clock tree, shares tie cells on the
SRAMs' constant inputs and places the readout-FIFO read ports under the
leaves of their read registers, so the 0.15 ns budget is met at every read
port. Its ECO stage reads each corner's parasitics as sign-off does. At the
nominal capacitance it had read the search loop 0.27 ns above sign-off, and
it now repairs the loop to +0.452 ns (run 22 record, sections 1 to 3). Fewer
hold buffers and tie cells took total power down by 0.17 mW. The pads,
driving their 10 pF board loads, take 16.7 mW, which these changes leave as
it was.

The power and area recovery targets of release 1.2 are given below. The
release 1.2 figures all come from run 22's layout. They are sign-off's
figures, except the hold buffers and the split of the clock tree cells,
which ``scripts/cell_breakdown.tcl`` counts.

=================================== =================== ===================== ================== =====================
Figure                              Release 1.1         Release 1.2           Target             State
                                    (run 19)            (run 22)
=================================== =================== ===================== ================== =====================
Clock power, sustained workload     24.6 mW             24.5 mW               16 mW              missed, 3 attempts
                                                                                                 (run 21 record,
                                                                                                 section 3)
Total power, sustained workload     59.8 mW             59.7 mW               52 mW              missed with the
                                                                                                 clock power
Hold buffers, both modes            2,143               658                   800                met
Clock tree cells (tree, balance,    2,578               2,563 (1,714 tree,    1,200, no          missed, 3 attempts;
dummy loads)                                            209 balance, 640      unexplained dummy  1,178 with the sized
                                                        dummy loads)          load               tree, whose skew
                                                                                                 failed
Placed cells                        37,974              35,430                35,500             met
Setup slack at slow                 +0.280 ns           +0.452 ns             +0.40 ns           met
Core clock skew at slow             0.521 ns            0.402 ns              0.52 ns            met
Core clock insertion from the pad   2.906 ns            2.844 ns              3.0 ns             met
at slow
SRAM read clock pins                0.085 ns hit        0.125 ns (rf_bank1)   0.15 ns at every   met
                                    buffer; 0.273 ns                          read port
                                    FIFO
Hold slack at fast, each mode       +0.109 ns           +0.121 ns func,       +0.10 ns           met
                                                        +0.112 ns shift
=================================== =================== ===================== ================== =====================

3 Release 1.3
=============

Release 1.3 is revision 2 of the part, the layout of run 23 at commit
9f79f0c (run 23 record). It is the layout of record. ``make signoff
FLOW_CORES=6 SIGNOFF_CORES=8`` in a clean clone with its own build folder
rebuilt release 1.2's layout from commit 0b54bb0 (``make base``, its four
databases equal to run 22's), made the change in the metal layers
(``make flow-rev2``) and signed it off.

================================== ==================================================
Command                            Verdict
================================== ==================================================
``make signoff`` (clean clone,     Base, change and merged GDS built; sign-off
commit 9f79f0c)                    ``SIGNOFF OPEN``, 29 passed, open: routing
                                   (``tool:`` row); ``frozen`` passed with no cell
                                   added, removed, resized or moved; every own
                                   check passed, the mask-layer check with 13
                                   metal, via and metal-fill layers changed
``make handoff``,                  Every view built and read back, 14 checks in
                                   171 s; 9 checks fail on their 10 bad cases;
                                   LEF pins and pad list equal release 1.2's
``make handoff-bad``
``signoff run --release``          ``SIGNOFF FAIL``, 30 passed, failed: routing
                                   (``tool:`` row) alone, run in the same clone
                                   after the recording run, with its recorded
                                   figures in ``runs/signoff.csv``
================================== ==================================================

Items left open with release 1.3:

- Sign-off's top-layer check, as with release 1.2; ``signoff`` 1.6d gave
  the same count on run 23.
- Clock power, clock-tree cells and total power, as with release 1.2. The
  change leaves them as they were (24.49 mW clock, 59.66 mW total).
- The change stage's routing rewrote 293 nets where the patch touched 29.
  270 of them are rewritten by the same router on release 1.2's database
  with no edit, so the patch itself moved two nets beside those that it
  touched (run 23 record, section 3).

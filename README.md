# Kivu-TDC

Kivu-TDC is a 24-channel time-to-digital converter for drift-tube chambers in
IHP SG13G2. It stamps every edge of the discriminated channel inputs with a
13-bit coarse count and a 3-bit interpolator code (1.0625 ns bins at a
117.6 MHz core clock), pairs leading and trailing edges into 32-bit hits,
stores them in a 2,048-hit circular buffer of four two-port SRAMs and, for each
trigger, reads out the hits inside a programmable window through a dual-clock
FIFO and a 16-bit valid/ready port. Configuration and memory test run over
SPI. The chip is one flat level, `kivu_tdc`, with a 72-pad ring, six
512 x 32 SRAM macros and an interpolator black box, on a 2,465 x 2,560 um die.

![Routed layout](doc/kivu_tdc_layout.png)

The picture is the merged layout of run 19 with seal ring and fill (fill and
the lower metals hidden), drawn by `make flow-final-image`
(`flow/final_image.py`).

## Status

The design is **not signed off**: sign-off's verdict on the layout of record
is **`SIGNOFF OPEN`**, with one item open, the top-layer row, whose reason
starts with `tool:`. Run 19, `make signoff` in a clean clone of commit
14e7d20 with its own build folder, built every stage from synthesis through
scan, the clock tree, repair in both modes, routing, the ECO stage on
extracted parasitics, seal ring, fill and the merged GDS, then ran `signoff
run --record` (every check, the extra DRC rules included): 28 passed, open:
routing (the `tool:` row alone). Every own check then passed on the same
layout, and `make signoff` exited 0. `runs/19_decap_spread.rst` has the
record, and `runs/signoff.csv` its recorded figures.

The layout of record is run 19's. The commits after 14e7d20 change flow files
in three ways, none of which changes that layout: the scan reorder of run 20
stands behind `KIVU_SCAN_REORDER`, which is 0 by default; the ECO's antenna
rounds make room for a diode only from the second round, and run 19's ECO
found no antenna violation; and the scan simulation and the hand-off read the
stitch's chain report where the tree stage wrote none. This was checked by
rerunning the tree stage and the ECO stage at commit 369b0ea from run 19's
databases (8 threads): both wrote databases with the SHA-1 of run 19's
(`4_1_cts.odb` 82055a07, `6_1_fill.odb` 2faff01a). The figures below are
run 19's unless a row names another run.

The top-layer row was tried again with `signoff` 1.6d on run 18's layout: the
check still counts the 56 port nets at the bond pads on TopMetal2 (`core_clk`
at 2065, 2455 um and 55 more), which every padded chip has, and the row
stays. `make check-layers` stands in.

RTL freeze holds for `rtl/` with one change under it, at commit 6233eb5:
the channels record no edge while the memory test runs (review row T5 in
`doc/design_review.rst`). A bench case from the review of the plan changes
(test=mbist_acq) had found hits written 3,800 cycles after their trailing
edges against the bound of 151 when `ACQ_EN` was set during a test.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, core_clk 8.5 ns, slow corner | slack >= 0 | +0.280 ns (search loop, `rd_data[70]` to `hit_count[11]`) | 19, signoff slack | met |
| Hold, func, slow and fast | slack >= 0 | +0.237 ns slow, +0.109 ns fast | 19, signoff slack | met |
| Hold, shift (20 MHz, capture included) | slack >= 0 | +0.237 ns slow, +0.109 ns fast | 19, signoff slack | met |
| Slew, capacitance, fanout | kit and macro limits | none over, SRAM pins included | 19, signoff electrical | met |
| Clock slew, port skew | 150 ps, per clock | met in both modes | 19, signoff clocks | met |
| Core clock skew over every sink | 0.6 ns | 0.521 ns slow, 0.341 typical, 0.248 fast | 19, `make check-clock-tree` | met |
| Core clock insertion from the pad | 3.5 ns | 2.906 ns slow | 19, `make check-clock-tree` | met |
| Macro clock pins to their read registers | 0.15 ns | hit-buffer banks 0.085 ns worst (slow); readout-FIFO banks not covered by the check | 19, `make check-clock-tree` | met |
| Merge throughput per channel | 4,900 khits/s | 4,901 khits/s | 19, bench test=workload | met |
| Trailing edge to buffer write, no contention | 9 cycles | 6 cycles, asserted in every run | bench assertions | met |
| Die area (outline fixed at RTL freeze) | 6,310,400 um2 | 2,465 x 2,560 um, 6,310,400 um2 | 19, signoff goals | met |
| Starting utilization | 52% | 52.52% | 19, `make check-cells` | met |
| Decap share of row area | 8% | 12.26% | 19, `make check-cells` | met |
| Decap in every 200 um window with rows | none without | 0 of 4,200 windows without decap | 19, `make check-cells` | met |
| Spare-cell distance | 200 um | 145.2 um | 19, `make check-cells` | met |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | 5.00 um narrowest | 19, `make check-tm2` | met |
| Static IR drop per rail at peak | 1.6% | 0.40% VDD, 0.40% VSS (est.) | 19, signoff ir | met |
| Power, sustained workload | (reported) | 59.8 mW (24.6 mW clock, 16.7 mW pads) (est.) | 19, signoff power | -- |
| Antennas (router's checker) | none | none | 19, signoff antenna | met |
| Antennas, stricter deck (ratio 220) | none over | none over | 19, `make check-antenna` | met |
| LVS | clean | clean (24 of 24 items) on the filled layout | 19, signoff lvs | met |
| DRC on the merged, filled GDS | clean | no marker in the density, front-end, well, back-end and extra-rule decks (830 Pad.fR markers where the kit's bond pad meets its I/O cell, noted and not counted by sign-off) | 19, signoff drc | met |
| Signals on Metal1 to Metal5 | no net above | no signal or clock wire or via above Metal5 (sign-off's check counts the 56 bond pads: `tool:` row) | 19, `make check-layers` | met by the own check |
| Scan chains | 3, about equal | 3 x 1,890 flops; flush and random patterns shift through on the final netlist | 19, `make signoff-scan-sim` | met |
| Memory test on the final netlist, one fault per macro kind | reports the fault | 0x00 clean, 0x04 for hb_bank2 port B, 0x20 for rf_bank1 port A | 19, `make check-mbist` | met |
| No unknown output after reset (four-state) | none | none over 800 ns | 19, `make check-reset-x` | met |
| Mutants, general and control draws | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (survivor 29 proved equivalent, `make formal-mutant29`) | 19, signoff mutants | met |
| Coverage | 90% | 100% of lines, 99.7% of branches | 19, signoff coverage | met |

What is closed: the specification, interface and review tables; the RTL with
`DERAND_DEPTH` = 6 and its freeze; the bench, the review cases and the
reference model; constraints for both modes; the flow from synthesis to the
merged GDS from `make`; every class of miss of the first full pass (setup
margin, shift-mode hold, SRAM pin slew and load, density over the
interpolator, the stricter antenna deck, the record); decap spread, now
placed along long free gaps (`flow/decap_insert.tcl`); one clean `make
signoff` that ends open on the `tool:` row alone with every own check
passing; the hand-off views (`make handoff`), now with the scan chain order.

What is open:

- The `tool:` row for the top layer (see above).
- The layout of record carries 2,143 hold buffers (34,962 um2), 1,535 of
  their loads on scan data inputs. Their cause is the order of the scan
  chains against the clock tree: neighbours by placement hang on tree
  branches that part near the root, so the derates count on most of the
  tree. Run 20 (`make signoff KIVU_SCAN_REORDER=1`, commit fc1afa9) orders
  the chains by the tree after it is built and cut the hold buffers to 679
  (11,050 um2) with setup at the ECO +0.669 ns against +0.544 ns, but its
  ECO left one gate over the router's antenna ratio on a net that the
  reorder does not touch, and sign-off's antenna check failed on it. The
  ECO change that mends it (decap cleared beside such a gate before the
  second round) was run by hand on run 20's routed database: sign-off gave
  `SIGNOFF OPEN` on the `tool:` row alone, every own check passed, setup
  +0.400 ns (record of run 20, section 4). The reorder is not yet the
  default, because no clean `make signoff` has run with both.

## Release 1.1

Release 1.1 is the layout of run 19 at commit 14e7d20, with the records of
its runs and the hand-off's scan chain view in the commits after it. The
commands ran on that layout as listed below.

| Command | Verdict |
|---|---|
| `make signoff` (clean clone) | Flow and merged GDS built; sign-off `SIGNOFF OPEN`, 28 passed, open: routing (`tool:` row); every own check passed; exit 0 |
| `make handoff`, `make handoff-bad` | Every view built and read back, 14 checks in 122 s (GDS, LEF abstract, Liberty at three corners, netlists, SPEF at three corners, mode SDCs, interpolator views, pad order, scan chain order); each read-back failing on its bad case |
| `signoff run --release` | Not run on this layout. On run 18's it gave `SIGNOFF FAIL` on the top-layer check alone, which a release cannot leave open |

Items that stay open with the release: sign-off's top-layer check, which
counts the 56 bond pads on TopMetal2 of any padded chip (`make check-layers`
stands in and passes), and the 2,143 hold buffers that the scan order
against the tree causes (run 20 shows the fix).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Specification: time base, pipeline, search rules, sizes, floorplan, clocking, power and budgets as built |
| `doc/interface.rst` | Ports, registers, formats and shared-resource outcomes |
| `doc/integration.rst` | Pad order, board timing, supplies, resets, test access, what the interpolator's layout must bring, known limitations |
| `doc/design_review.rst` | Review findings, surviving mutants, and the test or run that covers each |
| `runs/index.rst` | Table of runs and a record of each run that decided something |
| `runs/signoff.csv` | Sign-off's recorded figures of the layout of record, written by `signoff run --record` |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, SymbiYosys with ABC and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` installs the Debian packages that it uses and stops
when a tool is missing.

## Building and testing

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,mutants,coverage` beside the flow through detailed
placement with scan, then the floorplan and scan checks with their failing
cases, the scan shift simulation, `signoff run --early` on the placed
database, and the failing cases of the floorplan and layer checks. It ends
with a count of its seven steps, `ci: 7 passed, 0 failed`. It passed in a
clean clone with an empty HOME at commit c34d990 in 10.4 minutes on this
machine while two sign-off runs shared it.

| Target | Result |
|---|---|
| `make bench`, `make function` | Bench runs on the RTL under sign-off; with mutants and coverage |
| `make flow-place` | Synthesis, pad ring, floorplan, power grid, scan and placement |
| `make flow-check`, `make check-scan` | Placed database held to the floorplan and scan targets |
| `make early` | Constraints judged on the placed database |
| `make flow-final` | Clock tree, repair in both modes, routing, the ECO stage in rounds on extracted parasitics, seal ring, fill and the merged GDS |
| `make signoff` | Every stage to the merged GDS, `signoff run --record`, and every own check on that layout; fails when one fails. `KIVU_SCAN_REORDER=1` orders the scan chains by the clock tree (run 20) |
| `make handoff`, `make handoff-bad` | Hand-off views of the layout of record into `build/handoff`, each read back by a tool, and the read-backs failing on bad inputs |
| `make checks`, `make checks-bad` | Own checks of targets that sign-off does not measure, and their failing cases |
| `make report-setup-paths`, `make report-hold-buffers` | Ten worst setup endpoints by path group; hold buffer chains by the pin that they pad and by the shift-mode clock skew past the tree stage that launch and capture share |
| `make formal-mutant29` | Proof that mutant 29 changes no output, and its sanity case failing |
| `make flow-final-image` | The README picture from the merged GDS |

The own checks are: core clock skew and insertion from the pad, macro clock
pins against their read registers, utilization, decap share and spread,
spare-cell distance, TopMetal2 wide-line spacing, signal and clock routing on
Metal1 to Metal5 (standing in for sign-off's top-layer check, see
`signoff/pending`), the stricter antenna deck, a four-state reset simulation
in Icarus, the memory test with one injected fault per macro kind, the scan
shift simulation through every chain on the final netlist, and the floorplan
and scan checks. Clock-path slew is not measured by them, because no SDC sets
a clock-path transition limit.

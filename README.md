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

The picture is the merged layout of release 1.2 (run 22) with seal ring and
fill (fill and the lower metals hidden), drawn by `make flow-final-image`
(`flow/final_image.py`).

## Status

The design is **not signed off**: sign-off's top-layer row stays open with a
reason that starts with `tool:`. That check counts the 56 port nets at the
bond pads on TopMetal2, which every padded chip has; `signoff` 1.6d gave the
same count again on both builds of run 22, and `make check-layers` stands in
and passes.

The layout of record is **release 1.2**, run 22: `make signoff FLOW_CORES=6`
in a clean clone of commit 0b54bb0 with its own build folder. Sign-off's
verdict on it is **`SIGNOFF OPEN`**: 28 checks passed, with routing open on
the `tool:` row alone. Every own check passed on the same layout, and `make
handoff` and `make handoff-bad` pass on it. `signoff run --release` on it,
with `runs/signoff.csv` holding its recorded figures, gave `SIGNOFF FAIL` on
the `tool:` row alone (29 passed, record included). Release 1.1 (run 19,
commit 14e7d20) stays buildable at its commit. The figures in this README
come from run 22's build of commit 0b54bb0; later commits change documents
and the open item's wording only.

Release 1.2 brings the scan chains in the clock tree's order (658 hold
buffers against 2,143), shared tie cells on the SRAMs' constant inputs
(35,430 placed cells against 37,974), the readout-FIFO read ports under
their read registers' leaves (0.15 ns budget now met at every read port),
and an ECO stage that reads each corner's parasitics as sign-off does: it had
read the search loop 0.27 ns above sign-off at the nominal capacitance, and
now repairs it to +0.452 ns (run 22 record, sections 1 to 3).

## Closed and open

Closed: the specification, interface and review tables (wording rows T2,
T3, T6, T8 to T12 and T14 closed, T7 and T13 with bench cases of their own,
P1 to P4 with the release 1.2 run that covers each); the RTL with
`DERAND_DEPTH` = 6 and its freeze; the bench, the review cases and the
reference model; constraints for both modes; the flow from synthesis to the
merged GDS from `make`; the scan chains in the clock tree's order; shared
tie cells on the SRAMs' constant inputs; the SRAM read clock check over
every read port, with a failing case; the design-repair breakdown
(specification, section 11.4); the ECO's corner parasitics and the setup
margin of +0.40 ns.

Open:

- Sign-off's top-layer row (`tool:`, see above), which also keeps
  `signoff run --release` from passing on any layout.
- Clock power (24.5 mW against 16 mW) and clock-tree cells (2,563 against
  1,200): missed after three attempts (run 21 record, section 3). The tree
  builder balances the gated branches with dummy loads and 16x buffers;
  without them the skew rose to 0.59 ns and more.
- Total power (59.7 mW against 52 mW): missed, since the clock power is.
  The clock takes 24.5 mW of it and the pads, driving their 10 pF board
  loads, 16.7 mW, which this work does not change; fewer hold buffers and
  tie cells took total power down by 0.17 mW.

## Targets

The specification's targets are given below with the figures of the layout
of record, release 1.2 (run 22), and of release 1.1 (run 19).

| Target | Limit | Release 1.2 (run 22) | Release 1.1 (run 19) | How measured | State |
|---|---|---|---|---|---|
| Setup, core_clk 8.5 ns, slow corner | slack >= 0 | +0.452 ns (search loop, `window_start[1]` to `hit_count[11]`) | +0.280 ns | signoff slack | met |
| Hold, func, slow and fast | slack >= 0 | +0.340 ns slow (`rf_bank1` `A_DIN[27]`), +0.121 ns fast (a derandomizer `SCD`) | +0.237, +0.109 ns | signoff slack | met |
| Hold, shift, slow and fast | slack >= 0 | +0.340 ns slow (`rf_bank1` `A_DIN[27]`), +0.112 ns fast (`u_sync_overrun.u_stage0/D`) | +0.237, +0.109 ns | signoff slack | met |
| Slew, capacitance, fanout | kit and macro limits | none over, SRAM pins included | none over | signoff electrical | met |
| Clock slew, port skew | 150 ps, per clock | met in both modes | met | signoff clocks | met |
| Core clock skew over every sink | 0.6 ns | 0.402 ns slow, 0.255 typical, 0.210 fast | 0.521 ns slow, 0.341 typical, 0.248 fast | `make check-clock-tree` | met |
| Core clock insertion from the pad | 3.5 ns | 2.844 ns slow | 2.906 ns slow | `make check-clock-tree` | met |
| SRAM read clock pins to their read registers | 0.15 ns | 0.125 ns worst (rf_bank1 at slow); hit buffer at most 0.087 ns | 0.085 ns hit buffer; rf_bank0 0.273 ns | `make check-clock-tree` | met |
| Merge throughput per channel | 4,900 khits/s | 4,901 khits/s | 4,901 khits/s | bench test=workload | met |
| Trailing edge to buffer write, no contention | 9 cycles | at most 9 in every bench run (six stages, specification 3.1) | same | bench assertion | met |
| Die area (outline fixed at RTL freeze) | 6,310,400 um2 | 2,465 x 2,560 um | same | signoff goals | met |
| Starting utilization | 52% | 52.52% | 52.52% | `make check-cells` | met |
| Decap share of row area, spread | 8%, every 200 um window | 12.28%, 0 of 4,200 windows without | 12.26%, 0 of 4,200 without | `make check-cells` | met |
| Spare-cell distance | 200 um | 145.5 um | 145.2 um | `make check-cells` | met |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | 5.00 um narrowest | 5.00 um | `make check-tm2` | met |
| Static IR drop per rail at peak | 1.6% | 0.41% VDD, 0.43% VSS (est.) | 0.40%, 0.40% | signoff ir | met |
| Antennas, router's checker and stricter deck (ratio 220) | none over | none over (2 gates reported by the stricter deck, both at or under 220) | none over | signoff antenna, `make check-antenna` | met |
| LVS, DRC on the merged, filled GDS | clean | clean | clean | signoff lvs, drc | met |
| Signals on Metal1 to Metal5 | no net above | none above Metal5 (sign-off counts the 56 bond pads: `tool:` row) | same | `make check-layers` | met by the own check |
| Scan chains, memory test, reset on the final netlist | pass | 3 x 1,890 flops shift through; faults reported; no unknown output | same | own simulations | met |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 20 of 20; 100% lines, 99.7% branches | 29 of 30, 20 of 20; 100% lines, 99.7% branches | signoff mutants, coverage | met |

The power and area recovery targets of release 1.2 are given below, all
from run 22's layout (sign-off's figures unless stated).

| Figure | Release 1.1 (run 19) | Release 1.2 (run 22) | Target | State |
|---|---|---|---|---|
| Clock power, sustained workload | 24.6 mW | 24.5 mW | 16 mW | missed, 3 attempts (run 21 record, section 3) |
| Total power, sustained workload | 59.8 mW | 59.7 mW | 52 mW | missed (see Open) |
| Hold buffers, both modes | 2,143 | 658 (`scripts/cell_breakdown.tcl`) | 800 | met |
| Clock tree cells (tree, balance, dummy loads) | 2,578 | 2,563 (1,714 tree, 209 balance, 640 dummy loads) | 1,200, no unexplained dummy load | missed, 3 attempts; 1,178 with the sized tree, whose skew failed |
| Placed cells | 37,974 | 35,430 | 35,500 | met |
| Setup slack at slow | +0.280 ns | +0.452 ns | +0.40 ns | met |
| Core clock skew at slow | 0.521 ns | 0.402 ns | 0.52 ns | met |
| Core clock insertion from the pad at slow | 2.906 ns | 2.844 ns | 3.0 ns | met |
| SRAM read clock pins | 0.085 ns hit buffer; 0.273 ns FIFO | 0.125 ns (rf_bank1) | 0.15 ns at every read port | met |
| Hold slack at fast, each mode | +0.109 ns | +0.121 ns func, +0.112 ns shift | +0.10 ns | met |

## Releases

Each release is one commit; `make signoff` at that commit, from a clean
checkout with its own build folder, builds the release's layout.
`runs/releases.rst` keeps each release's commands, verdicts and open items.

| Release | Commit | Run | `make signoff` | `make handoff`, `handoff-bad` | `signoff run --release` |
|---|---|---|---|---|---|
| 1.1 | 14e7d20 | 19 | `SIGNOFF OPEN`, 28 passed, open: routing (`tool:` row); every own check passed; exit 0 | 14 read-backs pass; each fails on its bad case | not run on this layout; on run 18's, `SIGNOFF FAIL` on the top-layer row alone |
| 1.2 | 0b54bb0 | 22 | `SIGNOFF OPEN`, 28 passed, open: routing (`tool:` row); every own check passed | 14 read-backs pass (128 s); 9 checks fail on their 10 bad cases | `SIGNOFF FAIL`, 29 passed, failed: routing (`tool:` row) alone; a first run beside the recording run also failed record against release 1.1's figures |

A first build for 1.2 (run 21, commit 360638a) failed sign-off on four SRAM
read clocks that its tree stage had moved (`equiv`); commit 24abce8 fixed
it, and a clean `make signoff` of 90feef6 (run 22 record, section 5) gave
`SIGNOFF OPEN`, 28 passed, open: routing (`tool:` row), with every own check passing on its layout.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Specification: time base, pipeline, search rules, sizes, floorplan, clocking, power and budgets as built |
| `doc/interface.rst` | Ports, registers, formats and shared-resource outcomes |
| `doc/integration.rst` | Pad order, board timing, supplies, resets, test access, what the interpolator's layout must bring, known limitations |
| `doc/design_review.rst` | Review findings, surviving mutants, and the test or run that covers each |
| `runs/index.rst` | Table of runs and a record of each run that decided something |
| `runs/releases.rst` | Each release's commands, verdicts and open items |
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
clean clone with an empty HOME at commit 305f3fe in 12.5 minutes on this
machine, with 4 threads, while a sign-off run shared it.

| Target | Result |
|---|---|
| `make bench`, `make function` | Bench runs on the RTL under sign-off; with mutants and coverage |
| `make flow-place` | Synthesis, pad ring, floorplan, power grid, scan and placement |
| `make flow-check`, `make check-scan` | Placed database held to the floorplan and scan targets |
| `make early` | Constraints judged on the placed database |
| `make flow-final` | Clock tree, repair in both modes, routing, the ECO stage in rounds on extracted parasitics, seal ring, fill and the merged GDS |
| `make signoff` | Every stage to the merged GDS, `signoff run --record`, and every own check on that layout; fails when one fails. The scan chains are ordered by the clock tree (`KIVU_SCAN_REORDER`, 1); `KIVU_CLOCK_SIZING=1` builds the sized tree of run 21's record |
| `make handoff`, `make handoff-bad` | Hand-off views of the built layout into `build/handoff`, each read back by a tool, and the read-backs failing on bad inputs |
| `make checks`, `make checks-bad` | Own checks of targets that sign-off does not measure, and their failing cases |
| `make report-setup-paths`, `make report-hold-buffers`, `make report-repair-buffers` | Ten worst setup endpoints by path group; hold buffer chains by the pin that they pad and by the shift-mode clock skew past the tree stage that launch and capture share; design-repair buffers by the kind of net that they serve |
| `make formal-mutant29` | Proof that mutant 29 changes no output, and its sanity case failing |
| `make flow-final-image` | The README picture from the merged GDS |

The own checks are: core clock skew and insertion from the pad, SRAM read
clock pins (hit-buffer and readout-FIFO banks) against their read registers, utilization, decap share and spread,
spare-cell distance, TopMetal2 wide-line spacing, signal and clock routing on
Metal1 to Metal5 (standing in for sign-off's top-layer check, see
`signoff/pending`), the stricter antenna deck, a four-state reset simulation
in Icarus, the memory test with one injected fault per macro kind, the scan
shift simulation through every chain on the final netlist, and the floorplan
and scan checks. Clock-path slew is not measured by them, because no SDC sets
a clock-path transition limit.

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

The picture is the merged layout of run 21 with seal ring and fill (fill and
the lower metals hidden), drawn by `make flow-final-image`
(`flow/final_image.py`). Run 21 has the floorplan and pad ring of the
layout of record; its layout is not released (see below).

## Status

The design is **not signed off**. The layout of record is still release 1.1
(run 19, commit 14e7d20): sign-off's verdict on it is **`SIGNOFF OPEN`**,
with one item open, the top-layer row, whose reason starts with `tool:`. That
check counts the 56 port nets at the bond pads on TopMetal2, which every
padded chip has, and gave the same count with `signoff` 1.6d; `make
check-layers` stands in and passes.

Release 1.2 is **not released**. Its build, run 21 (`make signoff` in a clean
clone of commit 360638a), reached the merged GDS with 35,420 placed cells and
639 hold buffers, but sign-off **failed**: the tree stage had moved the hit
buffer's four SRAM read clocks onto the gated leaves of their read registers,
which changes the function (`equiv`: 4 macro inputs differ from the
synthesized netlist; `power` and `ir`: the workload fails on the final
netlist). Commit 24abce8 lets a read clock move only to a leaf of its own
clock. A build with it from run 21's placement (not a clean `make`) passed
sign-off's `equiv` and `slack` checks (setup +0.318 ns, hold +0.113 ns) and
`make check-clock-tree` at every corner (skew 0.407 ns, insertion 2.856 ns,
read clock pins at most 0.125 ns, all at slow); the rest of sign-off did
not run on it (run 21 record, section 5). A clean `make signoff` at the
current commit is the next step toward release 1.2.

A clock tree sized to its loads without dummy loads was built and measured
from run 19's and run 21's placements (run 21 record, sections 2 and 3). It
took 19% off the clock power at the tree stage, but from run 21's placement
it raised the skew there to 0.59 ns and more against 0.33 ns, and sizing the
branches put the insertion over its limit. It stays in the flow behind
`KIVU_CLOCK_SIZING=0`; the clock-power and clock-cell targets below are
missed after those three attempts.

## Closed and open

Closed: the specification, interface and review tables (wording rows T2,
T3, T6, T8 to T12 and T14 closed, T7 and T13 with bench cases of their own,
P1 to P4 added); the RTL with `DERAND_DEPTH` = 6 and its freeze; the bench,
the review cases and the reference model; constraints for both modes; the
flow from synthesis to the merged GDS from `make`; the scan chains in the
clock tree's order by default; shared tie cells on the SRAMs' constant
inputs; the SRAM read clock check over every read port, with a failing
case; the design-repair breakdown (specification, section 11.4).

Open:

- Release 1.2: the read-clock fix is committed, and a clean `make signoff`
  at it has not run.
- Sign-off's top-layer row (`tool:`, see above), which also keeps
  `signoff run --release` from passing on any layout.
- Clock power and clock-tree cells: missed after three attempts (run 21
  record, section 3). Total power, of which the clock is 41%, was not
  measured on a passing layout.
- Setup margin of +0.40 ns: the flow's ECO reads the search loop 0.27 ns
  above sign-off (runs 20 and 21), and the cause is not yet found.
- Release 1.1's readout-FIFO read port `rf_bank0` misses the 0.15 ns budget
  at the slow corner (0.273 ns); the flow now puts those ports on their
  registers' leaves.

## Targets

The specification's targets are given below with the figures of the layout
of record (run 19).

| Target | Limit | Release 1.1 (run 19) | How measured | State |
|---|---|---|---|---|
| Setup, core_clk 8.5 ns, slow corner | slack >= 0 | +0.280 ns (search loop, `rd_data[70]` to `hit_count[11]`) | signoff slack | met |
| Hold, func and shift, slow and fast | slack >= 0 | +0.237 ns slow, +0.109 ns fast; sign-off's report gives the same worst endpoints in both modes (`rf_bank0` `A_DIN[27]`, a derandomizer `SCD`) | signoff slack | met |
| Slew, capacitance, fanout | kit and macro limits | none over, SRAM pins included | signoff electrical | met |
| Clock slew, port skew | 150 ps, per clock | met in both modes | signoff clocks | met |
| Core clock skew over every sink | 0.6 ns | 0.521 ns slow, 0.341 typical, 0.248 fast | `make check-clock-tree` | met |
| Core clock insertion from the pad | 3.5 ns | 2.906 ns slow | `make check-clock-tree` | met |
| SRAM read clock pins to their read registers | 0.15 ns | hit-buffer banks 0.085 ns; readout-FIFO bank rf_bank0 0.273 ns at slow | `make check-clock-tree`, extended to the FIFO read ports after run 19 | missed (FIFO) |
| Merge throughput per channel | 4,900 khits/s | 4,901 khits/s | bench test=workload | met |
| Trailing edge to buffer write, no contention | 9 cycles | at most 9 in every bench run (the hit path has six stages, specification 3.1) | bench assertion | met |
| Die area (outline fixed at RTL freeze) | 6,310,400 um2 | 2,465 x 2,560 um | signoff goals | met |
| Starting utilization | 52% | 52.52% | `make check-cells` | met |
| Decap share of row area, spread | 8%, every 200 um window | 12.26%, 0 of 4,200 windows without | `make check-cells` | met |
| Spare-cell distance | 200 um | 145.2 um | `make check-cells` | met |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | 5.00 um narrowest | `make check-tm2` | met |
| Static IR drop per rail at peak | 1.6% | 0.40% VDD, 0.40% VSS (est.) | signoff ir | met |
| Antennas, router's checker and stricter deck (ratio 220) | none over | none over | signoff antenna, `make check-antenna` | met |
| LVS, DRC on the merged, filled GDS | clean | clean (830 Pad.fR markers where the kit's bond pad meets its I/O cell, not counted by sign-off) | signoff lvs, drc | met |
| Signals on Metal1 to Metal5 | no net above | none above Metal5 (sign-off counts the 56 bond pads: `tool:` row) | `make check-layers` | met by the own check |
| Scan chains, memory test, reset on the final netlist | pass | 3 x 1,890 flops shift through; faults reported; no unknown output | own simulations | met |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 20 of 20; 100% lines, 99.7% branches | signoff mutants, coverage | met |

The power and area recovery targets of release 1.2 are given below. Run 21
is the failed release build; its figures are sign-off's where it ran and the
flow's otherwise. The fixed build is the read-clock fix built from run 21's
placement (run 21 record, section 5), on which only `equiv`, `slack` and the
clock-tree check ran.

| Figure | Release 1.1 (run 19) | Run 21 | Target | State |
|---|---|---|---|---|
| Clock power, sustained workload | 24.6 mW | not measured (workload failed); tree stage 26.7 mW against run 19's 26.9 (default activity) | 16 mW | missed, 3 attempts (run 21 record) |
| Total power, sustained workload | 59.8 mW | not measured | 52 mW | open |
| Hold buffers, both modes | 2,143 | 639 | 800 | met in run 21, not released |
| Clock tree cells (tree, balance, dummy loads) | 2,578 | 2,566 | 1,200, no unexplained dummy load | missed; 1,178 with the sized tree, whose skew failed |
| Placed cells | 37,974 | 35,420 | 35,500 | met in run 21, not released |
| Setup slack at slow | +0.280 ns | +0.184 ns (sign-off); +0.318 ns on the fixed build | +0.40 ns | missed: the ECO reads this path 0.27 ns above sign-off |
| Core clock skew at slow | 0.521 ns | 0.407 ns on the fixed build (section 5 of the record) | 0.52 ns | met on the fixed build, not released |
| Core clock insertion from the pad at slow | 2.906 ns | 2.856 ns on the fixed build | 3.0 ns | met on the fixed build, not released |
| SRAM read clock pins | 0.085 ns hit buffer; 0.273 ns FIFO | 0.125 ns worst, FIFO included, on the fixed build | 0.15 ns at every read port | met on the fixed build, not released |
| Hold slack at fast, each mode | +0.109 ns | +0.123 ns func, +0.104 ns shift | +0.10 ns | met in run 21, not released |

## Releases

Each release is one commit; `make signoff` at that commit, from a clean
checkout with its own build folder, builds the release's layout.
`runs/releases.rst` keeps each release's commands, verdicts and open items.

| Release | Commit | Run | `make signoff` | `make handoff`, `handoff-bad` | `signoff run --release` |
|---|---|---|---|---|---|
| 1.1 | 14e7d20 | 19 | `SIGNOFF OPEN`, 28 passed, open: routing (`tool:` row); every own check passed; exit 0 | 14 read-backs pass; each fails on its bad case | not run on this layout; on run 18's, `SIGNOFF FAIL` on the top-layer row alone, which a release cannot leave open |
| 1.2 | (360638a built) | 21 | `SIGNOFF FAIL` on `equiv` and the workload (`power`, `ir`); stopped after 21 checks | not run | started beside the recording run and stopped with it |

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
clean clone with an empty HOME at commit 51bc2c6 in 15.3 minutes on this
machine, with 4 threads for sign-off and the flow while a flow run shared
it.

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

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

The picture is the merged layout of run 18 with seal ring and fill (fill and
the lower metals hidden), drawn by `make flow-final-image`
(`flow/final_image.py`).

## Status

The design is **not signed off**. Run 18's own sign-off, the `signoff run
--record` inside `make signoff` (commit 9274f36), ended `SIGNOFF FAIL` with
24 checks passed. The four checks that failed (electrical, slack, drc,
record) failed only because a row of `signoff/pending` had nothing left to
fail under it: the run closed shift hold, the SRAM pin slew and load, the
density windows (every DRC deck, the extra rules included, found no marker
but the 830 Pad.fR markers that sign-off notes and does not count) and the
record. The rows were removed in commit 7d32e23. The only item that stays
open at sign-off is the top-layer row, whose reason starts with `tool:`.
A second full run on the same layout, reading the list as it now stands
(`signoff run --record`, every check, the extra DRC rules included), gave
**`SIGNOFF OPEN`**: 28 passed, open: routing (the `tool:` row alone). Every
other check of the sign-off passes on this layout, and the own checks leave
decap spread open (see below).

The layout of record is run 18, built by `make signoff` in a clean clone of
commit 6233eb5 with its own build folder: every stage from synthesis through
scan, the clock tree, repair in both modes, routing, the ECO stage on
extracted parasitics, seal ring, fill and the merged GDS, then `signoff run
--record` and every own check on that layout. While it ran, the clone took
the commits up to 9274f36, which change records, the scan testbench, the own
reports, the netlist copy of the simulations and the ECO stage's count of
misses before the ECO began. The layout is therefore the one that
`make signoff` builds at 9274f36, and no later commit changes a file that
the flow's stages read. The figures below are run 18's unless a row names another
run; `runs/18_make_signoff.rst` has the record.

RTL freeze holds for `rtl/` with one change under it, at commit 6233eb5:
the channels record no edge while the memory test runs (review row T5 in
`doc/design_review.rst`). A bench case from the review of the plan changes
(test=mbist_acq) had found hits written 3,800 cycles after their trailing
edges against the bound of 151 when `ACQ_EN` was set during a test.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, core_clk 8.5 ns, slow corner | slack >= 0 | +0.305 ns (search loop, `rd_data[70]` to `hit_count[11]`) | 18, signoff slack | met |
| Hold, func, slow and fast | slack >= 0 | +0.237 ns slow, +0.109 ns fast | 18, signoff slack | met |
| Hold, shift (20 MHz, capture included) | slack >= 0 | +0.237 ns slow, +0.109 ns fast | 18, signoff slack | met |
| Slew, capacitance, fanout | kit and macro limits | none over, SRAM pins included | 18, signoff electrical | met |
| Clock slew, port skew | 150 ps, per clock | met in both modes | 18, signoff clocks | met |
| Core clock skew over every sink | 0.6 ns | 0.521 ns slow, 0.335 typical, 0.243 fast | 18, `make check-clock-tree` | met |
| Core clock insertion from the pad | 3.5 ns | 2.906 ns slow | 18, `make check-clock-tree` | met |
| Macro clock pins to their read registers | 0.15 ns | hit-buffer banks 0.085 ns worst (slow); readout-FIFO banks not covered by the check | 18, `make check-clock-tree` | met |
| Merge throughput per channel | 4,900 khits/s | 4,901 khits/s | 18, bench test=workload | met |
| Trailing edge to buffer write, no contention | 9 cycles | 6 cycles, asserted in every run | bench assertions | met |
| Die area (outline fixed at RTL freeze) | 6,310,400 um2 | 2,465 x 2,560 um, 6,310,400 um2 | 18, signoff goals | met |
| Starting utilization | 52% | 52.52% | 18, `make check-cells` | met |
| Decap share of row area | 8% | 11.61% | 18, `make check-cells` | met |
| Decap in every 200 um window with rows | none without | 10 of 4,200 windows without decap, in the strip west of hb_bank2 | 18, `make check-cells` | open |
| Spare-cell distance | 200 um | 145.2 um | 18, `make check-cells` | met |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | 5.00 um narrowest | 18, `make check-tm2` | met |
| Static IR drop per rail at peak | 1.6% | 0.41% worst rail (est.) | 18, signoff ir | met |
| Power, sustained workload | (reported) | 59.8 mW (24.6 mW clock, 16.7 mW pads) (est.) | 18, signoff power | -- |
| Antennas (router's checker) | none | none | 18, signoff antenna | met |
| Antennas, stricter deck (ratio 220) | none over | none over | 18, `make check-antenna` | met |
| LVS | clean | clean (24 of 24 items) on the filled layout | 18, signoff lvs | met |
| DRC on the merged, filled GDS | clean | no marker in the density, front-end, well, back-end and extra-rule decks (830 Pad.fR markers where the kit's bond pad meets its I/O cell, noted and not counted by sign-off) | 18, signoff drc | met |
| Signals on Metal1 to Metal5 | no net above | no signal or clock wire or via above Metal5 (sign-off's check counts the 56 bond pads: `tool:` row) | 18, `make check-layers` | met by the own check |
| Scan chains | 3, about equal | 3 x 1,890 flops; flush and random patterns shift through on the final netlist | 18, `make signoff-scan-sim` | met |
| Memory test on the final netlist, one fault per macro kind | reports the fault | 0x00 clean, 0x04 for hb_bank2 port B, 0x20 for rf_bank1 port A | 18, `make check-mbist` | met |
| No unknown output after reset (four-state) | none | none over 800 ns (run alone; the run inside `make signoff` failed to compile, see below) | 18, `make check-reset-x` | met |
| Mutants, general and control draws | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (survivor 29 proved equivalent, `make formal-mutant29`) | 18, signoff mutants | met |
| Coverage | 90% | 100% of lines, 99.7% of branches | 18, signoff coverage | met |

What is closed: the specification, interface and review tables; the RTL with
`DERAND_DEPTH` = 6 and its freeze; the bench, the review cases and the
reference model; constraints for both modes; the flow from synthesis to the
merged GDS from `make`; every class of miss of the first full pass (setup
margin, shift-mode hold, SRAM pin slew and load, density over the
interpolator, the stricter antenna deck, the record); the hand-off views
(`make handoff`). What is open: decap spread in one strip of rows, whose fix
in `flow/decap_insert.tcl` changes the layout and was not made in this round;
the `tool:` row for the top layer; and the shift-mode hold buffers (1,277),
which tree skew of 0.3 to 0.6 ns between chain neighbours causes (a scan
reorder by clock leaf after the tree was not tried). The reset-x check failed
inside the run only because two simulations copied the netlist to one file
side by side; commit 9274f36 fixes the copy, and the check passed alone on
the same netlist.

## Release 1.0

Release 1.0 is the layout of run 18 at commit 9274f36, with the records of
its runs in the commits after it. The commands ran on that layout as listed
below.

| Command | Verdict |
|---|---|
| `make signoff` (clean clone) | Flow and merged GDS built; sign-off `SIGNOFF FAIL`, 24 passed, failing only on four pending rows whose items the run closed; own checks passed but decap spread (open) and reset-x (failed to compile on a shared netlist copy, passed alone) |
| `make handoff` | Every view built and read back (GDS, LEF abstract, Liberty at three corners, netlists, SPEF at three corners, mode SDCs, interpolator views, pad order) |
| `signoff run --record` (second full run, list as it stands) | `SIGNOFF OPEN`, 28 passed, open: routing (`tool:` row) |
| `signoff run --release` | `SIGNOFF FAIL`, 29 passed, failed: routing (the top-layer check, which a release cannot leave open; its row reads `tool:`) |

Items that stay open with the release: sign-off's top-layer check, which
counts the 56 bond pads on TopMetal2 of any padded chip (`make check-layers`
stands in and passes); decap missing from 10 of 4,200 windows of 200 um in
the strip of rows west of hb_bank2, because the decap placement fills a free
gap only from its start; and 1,277 shift-mode hold buffers caused by 0.3 to
0.6 ns of skew between scan-chain neighbours.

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
clean clone with an empty HOME at commit 6233eb5 in 14.5 minutes on this
machine while other runs shared it.

| Target | Result |
|---|---|
| `make bench`, `make function` | Bench runs on the RTL under sign-off; with mutants and coverage |
| `make flow-place` | Synthesis, pad ring, floorplan, power grid, scan and placement |
| `make flow-check`, `make check-scan` | Placed database held to the floorplan and scan targets |
| `make early` | Constraints judged on the placed database |
| `make flow-final` | Clock tree, repair in both modes, routing, the ECO stage in rounds on extracted parasitics, seal ring, fill and the merged GDS |
| `make signoff` | Every stage to the merged GDS, `signoff run --record`, and every own check on that layout; fails when one fails |
| `make handoff`, `make handoff-bad` | Hand-off views of the layout of record into `build/handoff`, each read back by a tool, and the read-backs failing on bad inputs |
| `make checks`, `make checks-bad` | Own checks of targets that sign-off does not measure, and their failing cases |
| `make report-setup-paths`, `make report-hold-buffers` | Ten worst setup endpoints by path group; hold buffer chains against shift-mode clock skew |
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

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

The picture is the merged layout of run 15 with seal ring and fill (fill and
the lower metals hidden), drawn by `make flow-final-image`
(`flow/final_image.py`).

## Status

The design is **not signed off**. The layout of record is run 15: the
flow's ECO stage (`flow/eco.tcl`, commit a90d261 for the ECO and 3e3581d for
the fill) applied to the routed database of run 11 (stages through routing
from commit 676d730). Its sign-off ran in two parts on the same database:
every check but DRC and LVS (`signoff run --only ...`, output
`build/signoff/final`), then DRC and LVS on the filled layout. Every miss
is listed in `signoff/pending` with its figure. A full run with `--record`
(and so `runs/signoff.csv`) is still to come; the `record` row stays open.

RTL freeze is declared: the frozen RTL is `rtl/` as of commit 9d71e98, unchanged
since, and no report of runs 10 to 15 calls for an RTL change. The
search-loop setup miss of run 10 (-1.49 ns) was a slew that the flow read
short, and is met with repair margins alone (run 11: +0.20 ns; run 15:
+0.213 ns). Later RTL changes need a reason from a report, a review or a
failing test.

Every stage from synthesis through scan, the clock tree, routing, the ECO
stage and the merged, filled layout ran from `make flow-final` in a clean
clone (run 13, 122 minutes on six threads beside other runs, with the ECO
stage of commit ae3342e; run 15 then used the ECO of a90d261, which keeps the
decap and reroutes only the changed nets).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, core_clk 8.5 ns, slow corner | slack >= 0 | +0.213 ns | 15, signoff slack | met |
| Hold, func, slow and fast | slack >= 0 | met at the slow and fast corners | 15, signoff slack | met |
| Hold, shift (20 MHz, capture included) | slack >= 0 | -0.011 ns on one port path (ro_rst_n to its core-side synchronizer) | 15, signoff slack | open |
| Slew, capacitance, fanout | kit and macro limits | 2 macro input slews (worst 0.895 ns against 0.595) and 5 macro output loads (worst 76.3 fF against 64); data slews and fanout met | 15, signoff electrical | open |
| Clock slew, port skew | 150 ps, per clock | clock slew and port skew met in both modes | 15, signoff clocks | met |
| Placed timing before scan, slow corner | within 5% (-0.43 ns) | +0.72 ns | 02, trial placement | met |
| Core clock skew over every sink | 0.6 ns | 0.415 ns slow, 0.293 typical, 0.242 fast | 15, `make check-clock-tree` | met |
| Core clock insertion from the pad | 3.5 ns | 2.913 ns slow | 15, `make check-clock-tree` | met |
| Macro clock pins to their read registers | 0.15 ns | hit-buffer banks 0.117 ns worst (slow); readout-FIFO banks 0.128 ns worst in the flow clock report (run 11 tree) | 15, `make check-clock-tree` | met |
| Merge throughput per channel | 4,900 khits/s | 4,901 khits/s | bench, test=workload | met |
| Trailing edge to buffer write, no contention | 9 cycles | 6 cycles, asserted in every run | bench assertions | met |
| Starting utilization | 52% | 52.49% | 15, `make check-cells` | met |
| Decap share of row area | 8% | 11.67%, no 200 um window without decap | 15, `make check-cells` | met |
| Spare-cell distance | 200 um | 149.1 um | 15, `make check-cells` | met |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | 5.00 um narrowest | 15, `make check-tm2` | met |
| Static IR drop per rail at peak | 1.6% | 0.47% worst rail | 15, signoff ir | met |
| Power, sustained workload | (reported) | 60.3 mW (25.2 mW clock, 16.7 mW pads) | 15, signoff power | -- |
| Antennas (router's checker) | none | none | 15, signoff antenna | met |
| Antennas, stricter deck (ratio 220) | none over | 6 gates inside hb_bank0 and hb_bank2 at 222.0 to 251.4 | 14, `make check-antenna` | open |
| LVS | clean | clean (24 of 24 items) on the filled layout | 15, signoff lvs | met |
| DRC on the merged, filled GDS | clean | 2 density markers in the window over the interpolator black box (Metal2 18.2%, Metal3 19.5% against 25%); density, front-end, well and back-end decks otherwise clean but for 830 Pad.fR markers beside the pads, which sign-off does not count; three of the extra decks still running at the stop | 15, signoff drc | open |
| Scan chains | 3, about equal | 3 x 1,890 flops, shift simulation passes | CI, `make check-scan scan-sim` | met |
| Memory test on the final netlist, with a port-B fault | reports the fault | MBIST_RESULT 0x04 for a stuck bit in hb_bank2, 0x00 without it | 15, `make check-mbist` | met |
| No unknown output after reset (four-state) | none | none over 800 ns | 15, `make check-reset-x` | met |
| Signals on Metal1 to Metal5 | no net above | 56 port nets on TopMetal2 at the bond pads | 15, signoff routing | open (limit misstates a padded chip) |

Other sign-off checks of run 15 that pass: lock, design, size, structure, crossings, equiv, placement, antenna, parasitics, corners, coverage, bench, constrained, exceptions, sdc, macros, grid, rtl, power, gatesim (synthesized and final netlists), mutants, ir and goals (4,901 khits/s per channel).
In run 15 the mutants check catches 26 of 30 drawn mutants (86.7%) and all
in control logic, and coverage reaches 100% of lines and 99.7% of branches.
Run 15 counts 37,094 placed cells (27,132 synthesized) at 58.2% utilization,
2.12 m of signal wire and no router violations.

What is closed: the specification, interface and review table; the full RTL
with `DERAND_DEPTH` = 6 (set at first synthesis, run 01) and its freeze; the
bench and reference model, passing all twelve runs; constraints for both
modes; the flow from synthesis through scan, clock tree, repair in both
modes, routing, the ECO stage, seal ring and fill to the merged GDS, from
`make`; the own checks listed below. What is open: the rows of
`signoff/pending`, and a full sign-off run with `--record`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Specification: time base, pipeline, search rules, sizes, floorplan, clocking, budgets |
| `doc/interface.rst` | Ports, registers, formats and shared-resource outcomes |
| `doc/design_review.rst` | Review findings and the test or run that covers each |
| `runs/index.rst` | Table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run`
installs the Debian packages that it uses and stops when a tool is missing.

## Building and testing

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,mutants` beside the flow through detailed placement with
scan, then `scripts/check_floorplan.tcl` and `scripts/check_scan.tcl` with
their failing cases, the scan shift simulation, and `signoff run --early` on
the placed database. It passed in a clean clone at commit 3e3581d, with an
empty HOME, in 17 minutes on this machine while other runs shared it, and
again at commit 0c4f651.

| Target | Result |
|---|---|
| `make bench` | Bench runs on the RTL under sign-off |
| `make flow-place` | Synthesis, pad ring, floorplan, power grid, scan and placement |
| `make flow-check`, `make check-scan` | Placed database held to the floorplan and scan targets |
| `make early` | Constraints judged on the placed database |
| `make flow-final` | Clock tree, repair in both modes, routing, the ECO stage on extracted parasitics, seal ring, fill and the merged GDS |
| `make flow-final-image` | The README picture from the merged GDS |
| `make checks`, `make checks-bad` | Own checks of targets that signoff does not measure, and their failing cases |
| `make signoff` | Every stage to the merged GDS, then the full sign-off |

The own checks are: core clock skew and insertion from the pad, macro clock
pins against their read registers, utilization, decap share and spread,
spare-cell distance, TopMetal2 wide-line spacing, the stricter antenna deck, a
four-state reset simulation in Icarus, the memory test with an injected
port-B fault, the scan shift simulation, and the floorplan and scan checks.
Clock-path slew is not measured by them, because no SDC sets a clock-path
transition limit.

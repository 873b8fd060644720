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

The picture is the merged layout of release 1.3 (run 23) with seal ring and
fill (fill and the lower metals hidden), drawn by `make flow-final-image`.

## Status

The layout of record is **release 1.3**, revision 2 of the part, run 23:
`make signoff FLOW_CORES=6 SIGNOFF_CORES=8` in a clean clone of commit
9f79f0c with its own build folder. Revision 2 adds `STATUS.QUEUE_FULL` and
reads 0x4B5402 from `CHIP_ID`. It was made in the metal layers alone, with
11 spare gates of three clusters, on release 1.2's layout, which `make base`
rebuilds from release 1.2's own commit and holds to its SHA-1 figures. No
cell was added, removed, resized or moved, and only metal, via
and metal-fill layers differ from release 1.2. The layout figures in this
README come from run 23; later commits change documents, the recorded
figures and the picture's make target only. Run 24 rebuilt the layout from
the committed files of c6da2ee into an empty build folder, with its
placement, clock-tree, routing and patch databases equal to run 23's by
SHA-1, and tried the `tool:` row again.

The design is **not signed off**. Sign-off's verdict on release 1.3 is
**`SIGNOFF OPEN`**, 29 checks passed (`frozen` and `equiv` among them), with
routing open on the top-layer row alone, whose reason starts with `tool:`.
That check counts the 56 port nets at the bond pads on TopMetal2, which
every padded chip has. `signoff` 1.6d gave the same count on run 23, and
`make check-layers` stands in and passes. Every own check passed on the
same layout, and `make handoff` and `make handoff-bad` pass on it.
`signoff run --release` on the same layout, in the same clone with the
recorded figures in place (committed after as `runs/signoff.csv`), gave
`SIGNOFF FAIL` on the `tool:` row alone (30 passed, `frozen` and record
included).

## Closed and open

Closed are the specification, the interface and the review tables (wording
rows T2, T3, T6, T8 to T12 and T14 closed, T7 and T13 with bench cases of
their own, P1 to P4 with the release 1.2 run that covers each), the RTL with
`DERAND_DEPTH` = 6 and its freeze, the bench with the review cases and the
reference model, the constraints of both modes and the flow from synthesis
to the merged GDS. So are the scan chains in the clock tree's order, shared
tie cells on the SRAMs' constant inputs, the SRAM read clock check over
every read port with its failing case, the design-repair breakdown (Kivu-TDC
Specification, section 11.4), and the ECO's corner parasitics with the setup
margin of +0.40 ns. Revision 2 is closed too: its RTL and bench (each new
case failing on release 1.2's RTL), the metal-only change stage, the mask
layer check and the spare-cluster count of the cell check, each with a
failing case, and review rows E1 to E7 with the run that covers each.

Open:

- Sign-off's top-layer row (`tool:`, see above), which also keeps
  `signoff run --release` from passing on any layout.
- Clock power (24.5 mW against 16 mW) and clock-tree cells (2,563 against
  1,200), missed after three attempts (run 21 record, section 3). Without
  the tree builder's dummy loads and 16x buffers the skew rose to 0.59 ns
  and more.
- Total power (59.7 mW against 52 mW), missed with the clock power. The
  clock takes 24.5 mW of it and the pads, driving their 10 pF board loads,
  16.7 mW.
- The change stage's routing rewrote 293 nets (sign-off's `nets_rerouted`)
  where the patch touched 29. The detailed router, run again on release
  1.2's database with no edit, rewrites 270 of them on its own reading of
  the clock nets' non-default spacing, so the patch itself moved two nets
  beside the ones it touched (run 23 record, section 3). Holding every
  other net's wires was not built.
- The reference model times a register write from the 32nd `spi_sck`
  edge, not from the `spi_cs_n` rise at which the chip applies it, so its
  trigger guards can end up to about 15 ns early. No bench trigger falls in
  that gap (Kivu-TDC Integration Guide, section 9.1); the model is unchanged.

## Targets

The specification's targets are given below with the figures of release 1.3
(run 23). Kivu-TDC Releases gives the figures of releases 1.1 and 1.2 and
the power and area recovery of release 1.2, and the run 23 record compares
releases 1.2 and 1.3 figure by figure.

| Target | Limit | Release 1.3 (run 23) | State |
|---|---|---|---|
| Setup, core_clk 8.5 ns, slow corner | slack >= 0 | +0.452 ns (search loop, `window_start[1]` to `hit_count[11]`) | met |
| Hold, func and shift, slow and fast | slack >= 0 | +0.340 ns slow in both modes; fast +0.121 ns func, +0.113 ns shift | met |
| Paths through the revision-2 patch | slack >= 0 | setup +3.661 ns, hold +0.350 ns at worst (`make report-patch-paths`) | met |
| Slew, capacitance, fanout | kit and macro limits | none over; the patch's taps at most 8 sinks | met |
| Clock slew, port skew | 150 ps, per clock | met in both modes | met |
| Core clock skew over every sink | 0.6 ns | 0.402 ns slow, 0.256 typical, 0.211 fast | met |
| Core clock insertion from the pad | 3.5 ns | 2.844 ns slow | met |
| SRAM read clock pins to their read registers | 0.15 ns | 0.126 ns worst (rf_bank1 at slow); hit buffer at most 0.087 ns | met |
| Merge throughput per channel | 4,900 khits/s | 4,901 khits/s | met |
| Trailing edge to buffer write, no contention | 9 cycles | at most 9 in every bench run | met |
| Die area (outline fixed at RTL freeze) | 6,310,400 um2 | 2,465 x 2,560 um | met |
| Starting utilization | 52% | 52.52% | met |
| Decap share of row area, spread | 8%, every 200 um window | 12.28%, 0 of 4,200 windows without | met |
| Spare-cell distance | 200 um | 145.5 um to clusters with a free gate (11 gates used, 565 free) | met |
| Metal-only change | no cell added, removed, resized or moved; metal and via layers only | 0, 0, 0, 0; 13 metal, via and metal-fill layers differ | met |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | 5.00 um narrowest | met |
| Static IR drop per rail at peak | 1.6% | 0.41% VDD, 0.43% VSS (est.) | met |
| Antennas, router's checker and stricter deck (ratio 220) | none over | none over (2 gates reported by the stricter deck, both at or under 220) | met |
| LVS, DRC on the merged, filled GDS | clean | clean | met |
| Signals on Metal1 to Metal5 | no net above | none above Metal5 (sign-off counts the 56 bond pads: `tool:` row) | met by the own check |
| Scan chains, memory test, reset on the final netlist | pass | 3 x 1,890 flops shift through; CHIP_ID 0x4B5402, faults reported; no unknown output | met |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 20 of 20; 100% lines, 99.7% branches | met |

## Releases

Each release is one commit whose `make signoff`, in a clean checkout with
its own build folder, builds the release's layout. The releases are listed
below, and Kivu-TDC Releases keeps their commands, verdicts and open items.

| Release | Commit | Run | `make signoff` | `signoff run --release` |
|---|---|---|---|---|
| 1.1 | 14e7d20 | 19 | `SIGNOFF OPEN`, 28 passed, open: routing (`tool:` row); every own check passed | not run; on run 18's layout `SIGNOFF FAIL` on the `tool:` row alone |
| 1.2 | 0b54bb0 | 22 | `SIGNOFF OPEN`, 28 passed, open: routing (`tool:` row); every own check passed | `SIGNOFF FAIL`, 29 passed, failed: routing (`tool:` row) alone |
| 1.3 | 9f79f0c | 23 | `SIGNOFF OPEN`, 29 passed, open: routing (`tool:` row); `frozen` with no cell changed; every own check passed | `SIGNOFF FAIL`, 30 passed, failed: routing (`tool:` row) alone |

## Building and testing

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,mutants,coverage` beside the flow through detailed
placement with scan, then the floorplan and scan checks with their failing
cases, the scan shift simulation, `signoff run --early` on the placed
database and the failing cases of the floorplan and layer checks. It ends
with `ci: 7 passed, 0 failed`. It passed in a clean clone with an empty
HOME at commit 9f79f0c in 11.8 minutes. The other targets are listed below.

| Target | Result |
|---|---|
| `make bench`, `make function` | Bench runs on the RTL under sign-off, with mutants and coverage |
| `make signoff` | Release 1.2's layout (`make base`), revision 2's change (`make flow-rev2`), `signoff run --record` and every own check; fails when one fails |
| `make rev2-bench`, `make rev2-bench-rev1` | The revision-2 cases on this RTL, and each of them failing on release 1.2's RTL |
| `make handoff`, `make handoff-bad` | Hand-off views, each read back by a tool, and the read-backs failing on bad inputs |
| `make checks`, `make checks-bad` | Own checks of targets that sign-off does not measure, and their failing cases |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, SymbiYosys with ABC and the IHP SG13G2 kit in
`$PDK_ROOT`. Only a `SIGNOFF PASS` verdict of `signoff` signs a layout off.
`.ci/run` installs the Debian packages that it uses and stops when a tool is
missing.

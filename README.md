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
fill (fill and the lower metals hidden), drawn by `make flow-final-image`.

## Status

The layout of record is **release 1.2**, run 22, built by `make signoff
FLOW_CORES=6` in a clean clone of commit 0b54bb0 with its own build folder.
The layout figures in this README come from that build.

The design is **not signed off**. Sign-off's verdict on release 1.2 is
**`SIGNOFF OPEN`**, 28 checks passed, with routing open on the top-layer row
alone, whose reason starts with `tool:`. That check counts the 56 port nets
at the bond pads on TopMetal2, which every padded chip has. `signoff` 1.6d
gave the same count on both builds of run 22, and `make check-layers` stands
in and passes. Every own check passed on the same layout, and `make handoff`
and `make handoff-bad` pass on it. `signoff run --release` on it, with its
recorded figures, gave `SIGNOFF FAIL` on the `tool:` row alone (29 passed,
record included).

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
margin of +0.40 ns.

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

## Targets

The specification's targets are given below with the figures of release 1.2
(run 22). Kivu-TDC Releases gives release 1.1's figures (section 1) and the
power and area recovery of release 1.2 (section 2.1).

| Target | Limit | Release 1.2 (run 22) | State |
|---|---|---|---|
| Setup, core_clk 8.5 ns, slow corner | slack >= 0 | +0.452 ns (search loop, `window_start[1]` to `hit_count[11]`) | met |
| Hold, func and shift, slow and fast | slack >= 0 | +0.340 ns slow in both modes (`rf_bank1` `A_DIN[27]`); fast +0.121 ns func (a derandomizer `SCD`), +0.112 ns shift (`u_sync_overrun.u_stage0/D`) | met |
| Slew, capacitance, fanout | kit and macro limits | none over, SRAM pins included | met |
| Clock slew, port skew | 150 ps, per clock | met in both modes | met |
| Core clock skew over every sink | 0.6 ns | 0.402 ns slow, 0.255 typical, 0.210 fast | met |
| Core clock insertion from the pad | 3.5 ns | 2.844 ns slow | met |
| SRAM read clock pins to their read registers | 0.15 ns | 0.125 ns worst (rf_bank1 at slow); hit buffer at most 0.087 ns | met |
| Merge throughput per channel | 4,900 khits/s | 4,901 khits/s | met |
| Trailing edge to buffer write, no contention | 9 cycles | at most 9 in every bench run | met |
| Die area (outline fixed at RTL freeze) | 6,310,400 um2 | 2,465 x 2,560 um | met |
| Starting utilization | 52% | 52.52% | met |
| Decap share of row area, spread | 8%, every 200 um window | 12.28%, 0 of 4,200 windows without | met |
| Spare-cell distance | 200 um | 145.5 um | met |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | 5.00 um narrowest | met |
| Static IR drop per rail at peak | 1.6% | 0.41% VDD, 0.43% VSS (est.) | met |
| Antennas, router's checker and stricter deck (ratio 220) | none over | none over (2 gates reported by the stricter deck, both at or under 220) | met |
| LVS, DRC on the merged, filled GDS | clean | clean | met |
| Signals on Metal1 to Metal5 | no net above | none above Metal5 (sign-off counts the 56 bond pads: `tool:` row) | met by the own check |
| Scan chains, memory test, reset on the final netlist | pass | 3 x 1,890 flops shift through; faults reported; no unknown output | met |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 20 of 20; 100% lines, 99.7% branches | met |

## Releases

Each release is one commit whose `make signoff`, in a clean checkout with
its own build folder, builds the release's layout. The releases are listed
below, and Kivu-TDC Releases keeps their commands, verdicts and open items.

| Release | Commit | Run | `make signoff` | `signoff run --release` |
|---|---|---|---|---|
| 1.1 | 14e7d20 | 19 | `SIGNOFF OPEN`, 28 passed, open: routing (`tool:` row); every own check passed | not run; on run 18's layout `SIGNOFF FAIL` on the `tool:` row alone |
| 1.2 | 0b54bb0 | 22 | `SIGNOFF OPEN`, 28 passed, open: routing (`tool:` row); every own check passed | `SIGNOFF FAIL`, 29 passed, failed: routing (`tool:` row) alone |

## Building and testing

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,mutants,coverage` beside the flow through detailed
placement with scan, then the floorplan and scan checks with their failing
cases, the scan shift simulation, `signoff run --early` on the placed
database and the failing cases of the floorplan and layer checks. It ends
with `ci: 7 passed, 0 failed`. It passed in a clean
clone with an empty HOME at commit 305f3fe in 12.5 minutes. The other targets
are listed below.

| Target | Result |
|---|---|
| `make bench`, `make function` | Bench runs on the RTL under sign-off, with mutants and coverage |
| `make signoff` | Every stage to the merged GDS, `signoff run --record` and every own check; fails when one fails |
| `make handoff`, `make handoff-bad` | Hand-off views, each read back by a tool, and the read-backs failing on bad inputs |
| `make checks`, `make checks-bad` | Own checks of targets that sign-off does not measure, and their failing cases |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, SymbiYosys with ABC and the IHP SG13G2 kit in
`$PDK_ROOT`. Only a `SIGNOFF PASS` verdict of `signoff` signs a layout off.
`.ci/run` installs the Debian packages that it uses and stops when a tool is
missing.

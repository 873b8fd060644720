===================================================
Run 22: ECO Parasitics by Corner and Release 1.2
===================================================

1 Cause
=======

In runs 20 and 21 the flow's ECO stage read the search loop (into
``hit_count[11]``) 0.27 to 0.28 ns better than sign-off did on the same
layout (+0.669 against +0.400 ns, +0.460 against +0.184 ns), so the ECO
left a path alone that sign-off then found with less than the release's
+0.40 ns margin.

The ECO extracts the routed wires with the kit's OpenRCX rules, as
sign-off's parasitics step does (same rules file, same via resistances,
which the technology LEF already gives), and read the one SPEF for both of
its corners. Sign-off's corner SPEFs of the fixed build of run 21 carry the
same resistances and capacitances but a ``*C_UNIT`` of 1.12 pF at the slow
corner and 0.88 pF at the fast one, against 1 pF at typical: its slow corner
reads 12% more capacitance on every net, its fast corner 12% less
(sign-off's timing notes: slow with maximum RC, fast with minimum RC, about
11% from nominal).

The size of that effect was measured on the fixed build of run 21
(``6_final.odb``, ``build/signoff/slack/parasitics``) with one OpenSTA
session at the slow corner, the functional SDC and propagated clocks,
reading sign-off's slow SPEF once as written and once with its
``*C_UNIT`` set to 1 pF::

    slow SPEF as written (C x 1.12)   hit_count[11]  -0.015 ns
    same SPEF at C x 1.00             hit_count[11]  +0.263 ns

The two readings are 0.278 ns apart, the gap of runs 20 and 21. The session
reads the path 0.33 ns below sign-off in both cases (the library setup time
at the capture flop comes out at 0.356 ns; ``scripts/setup_paths.tcl`` notes
the same offset on run 15), so only the difference is used here.

2 Change
========

Commit 0b54bb0: ``flow/eco.tcl`` writes the extraction once and reads it
with ``read_spef -corner slow`` at 1.12 and ``-corner fast`` at 0.88 of its
capacitance (``KIVU_ECO_SLOW_C_SCALE``, ``KIVU_ECO_FAST_C_SCALE`` in
``flow/config.mk``), by rewriting only the ``*C_UNIT`` line of a copy; a
SPEF without that line stops the stage. The ECO's setup margin
(``KIVU_ECO_SETUP_MARGIN``) goes from 0.05 to 0.45 ns, the release's
+0.40 ns target with 0.05 ns kept for the reroute. Hold, shift hold and design repair keep
their margins; design repair now sees the slow corner's slews at the larger
capacitance too.

3 Judged on the Fixed Build of Run 21
=====================================

The ECO stage and the final report of commit 0b54bb0 were run on the routed
database of run 21's fixed build (``5_route.odb`` of that build, ORFS stage
targets at 6 threads, not a clean ``make``), and sign-off's ``equiv`` and
``slack`` on its result:

=================================== ================== ===================
ECO log                             Before (nominal C) 0b54bb0 (by corner)
=================================== ================== ===================
First reading, setup / hold         +0.594 / -0.033    +0.318 / -0.020
Electrical misses, first round      8                  35
Cells new, resized or moved, rounds 89, 7              186, 29
Last reading, setup                 +0.594             +0.451
Last reading, func hold / shift     +0.129 / +0.117    +0.121 / +0.112
Sign-off setup, slow                +0.318             +0.452
Sign-off hold, fast                 +0.113             +0.112
Placed cells (final report)         35,424             35,430
=================================== ================== ===================

The ECO's first reading, +0.318 ns, is sign-off's figure on the old ECO's
result, whose search loop that ECO had not touched; its last reading,
+0.451 ns, is within 1 ps of sign-off's +0.452 ns. The setup repair found
two endpoints under 0.45 ns after design repair (+0.352 ns) and upsized
five gates; the worst path now starts at ``window_start[1]``. The extra
electrical misses are the flow SDC's 1.0 ns data-slew margin read at the
larger capacitance; design repair closed them in two rounds (53 cells
resized and 9 buffers in the first).

::

    PASS  equiv        6 of 6 items passed, 32 s
    PASS  slack        42 of 42 items passed, 103 s
    figures: period_ns=8.5 setup_slack_ns=0.45174 hold_slack_ns=0.11247

The worst hold endpoints at sign-off: func fast +0.121 ns (a derandomizer
``SCD``), shift fast +0.112 ns (``u_sync_overrun.u_stage0/D``).

4 Release 1.2 Build
===================

``make signoff FLOW_CORES=6`` ran in a clean clone of commit 0b54bb0 with
its own build folder (16:55 to 18:34 UTC of 2026-12-26, beside the build
of section 5). Its databases are the section 3 build's, byte for byte
(SHA-1 of ``3_place.odb`` 101a82f4, ``4_1_cts.odb`` bd53a5f9,
``5_route.odb`` 082f05db, ``6_1_fill.odb`` 144931a7), so the ECO figures
of section 3 are the release's. Sign-off (``--record``, 8 threads):

::

    signoff 1.6d: kivu_tdc (block, ihp-sg13g2); logs in build/signoff/full
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  antenna      1 of 1 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 382 s
    PASS  power        5 of 5 items passed, 763 s
    OPEN  routing      5 of 6 items passed, 946 s
    PASS  slack        42 of 42 items passed, 1050 s
    PASS  lvs          24 of 24 items passed, 1345 s
    PASS  ir           2 of 2 items passed, 1615 s
    PASS  drc          3 of 3 items passed, 6149 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kivu_tdc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    figures: cell_area_um2=6.8948e+05 wire_length_um=2.1176e+06 power_mw=59.655
             setup_slack_ns=0.45174 hold_slack_ns=0.11247

The excerpt leaves out 21 of the passing checks' lines (lock, design, size,
structure, placement, crossings, macros, parasitics, bench, electrical,
grid, corners, clocks, constrained, exceptions, sdc, coverage, gatesim,
rtl, mutants and goals all passed).

The own checks of ``make signoff`` on the same layout::

    cells: start utilization 52.52%; decap 14839 cells, 12.28% of the rows;
           0 of 4200 windows without decap; spares 145.5 um at most; PASS
    tm2-spacing: narrowest gap beside a wide line 5.00 um; PASS
    layers: PASS, no signal or clock wire or via above Metal5
    antenna: 2 gates reported by Ant.b, 2 at or under 220, 0 over; PASS
    reset-x: PASS; scan-sim: 3 x 1890, PASS; mbist, mbist-fault (0x04),
    mbist-rf-fault (0x20): PASS
    clock-tree: slow_1p08V_125C  skew 0.402 ns, insertion 2.844 ns
    clock-tree: slow_1p08V_125C  hb_bank0..3 B_CLK worst 0.075, 0.087, 0.078,
                0.049 ns; rf_bank0 0.071 ns, rf_bank1 0.125 ns (limit 0.15)
    clock-tree: fast_1p32V_m40C  skew 0.210 ns, insertion 1.323 ns
    clock-tree: typ_1p20V_25C    skew 0.255 ns, insertion 1.870 ns
    clock-tree: PASS at slow_1p08V_125C, fast_1p32V_m40C, typ_1p20V_25C

The clock check took the newest sign-off SPEF of each corner, which was the
``--release`` run's (below); its files differ from the recording run's only
in the ``*DATE`` line.

The ECO's log of the release build: round 1, 35 electrical misses, setup
+0.318, hold -0.020 ns; 186 cells new, resized or moved, 316 nets routed
again; round 2, 17 misses, setup +0.448 ns, 29 cells and 52 nets; round 3,
no miss, setup +0.451, hold +0.121, shift hold +0.112 ns. Hold buffers by
mode from the repair logs: functional 326 and 1 at the tree stage, 28 at
global route and 1 in the ECO (356); shift 211 and 48 (259). The database
holds 658 cells in 417 chains (``make report-hold-buffers``): 218 loads on
``A`` inputs of logic cells, 115 ``D`` and 101 ``SCD`` pins of flip-flops,
32 ``B`` inputs and 405 ports or untimed pins.

``make handoff`` and ``make handoff-bad`` then ran on the same build::

    handoff-check: PASS, 14 checks
    handoff: build/handoff built and checked in 128 s
    handoff-bad: PASS, 9 checks fail on their 10 bad cases

``signoff run --release`` (4 threads, ``--out build/signoff/release``)
started ten minutes after the recording run, on the same layout::

    FAIL  routing      5 of 6 items passed, 1231 s   (the tool: top-layer row)
    FAIL  record       14 of 16 items passed, 0 s
        fail cell_area_um2: 6.8948e+05, recorded as 7.2143e+05 (within 1.44e+04)
        fail setup_slack_ns: 0.45174, recorded as 0.28004 (within 0.17)
    SIGNOFF FAIL kivu_tdc (not signed off): 28 passed; failed: routing, record

Its other 28 checks passed. The record check compared the new figures with
release 1.1's in ``runs/signoff.csv``, which the recording run had not yet
written over. With the recorded figures in place, a second ``signoff run
--release`` (10 threads, ``--out build/signoff/release2``, 18:41 to 19:07
UTC) on the same layout gave::

    FAIL  routing      5 of 6 items passed, 678 s   (the tool: top-layer row)
    PASS  lvs          24 of 24 items passed, 1334 s
    PASS  drc          3 of 3 items passed, 1532 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL kivu_tdc (not signed off): 29 passed; failed: routing;
                 not applicable: frozen, rebuilt, levels, faults

The top-layer row alone keeps ``--release`` from passing, as it would on
any padded layout.

5 Clean Build of Commit 90feef6
===============================

``make signoff FLOW_CORES=8`` ran in a clean clone of commit 90feef6 (the
read-clock fix of run 21, before the ECO change), from 14:15 UTC. Its
databases are those of run 21's fixed build (``5_route.odb`` 082f05db,
``6_1_fill.odb`` abed489b), which run 21's record built from run 21's
placement by stage targets; this closes the clean ``make`` that that record
left open. Its ECO read setup +0.594 ns at nominal capacitance, and
sign-off +0.318 ns (hold +0.125 ns func, +0.113 ns shift, fast corner).

Sign-off and the own checks of that build::

    OPEN  routing      5 of 6 items passed, 833 s   (the tool: top-layer row)
    PASS  drc          3 of 3 items passed, 7083 s
    figures: ... cell_area_um2=6.893e+05 wire_length_um=2.1176e+06
             power_mw=59.658 setup_slack_ns=0.3183 hold_slack_ns=0.11252
    SIGNOFF OPEN kivu_tdc (not signed off): 28 passed; open: routing;
             not applicable: frozen, rebuilt, levels, faults, record
    clock-tree: slow  skew 0.407 ns, insertion 2.856 ns; read clock pins
                0.052 to 0.125 ns (rf_bank1)
    clock-tree: PASS at slow_1p08V_125C, fast_1p32V_m40C, typ_1p20V_25C
    cells, tm2-spacing, layers, reset-x, scan-sim, mbist, mbist-fault,
    mbist-rf-fault, antenna (2 gates reported, both at or under 220): PASS

Its clock power was 24.5 mW of 59.7 mW. Section 4's build supersedes it:
the two share every database up to routing, and their ECOs changed 96 and
215 cells (new, resized or moved).

6 Results Against Release 1.1
=============================

The figures below are sign-off's (slow corner unless stated), the own
checks' and the cell breakdown's (``scripts/cell_breakdown.tcl``) on each
release's layout.

======================================== ================ ===================
Figure                                   Release 1.1      Release 1.2
                                         (run 19)         (run 22)
======================================== ================ ===================
Sign-off verdict                         OPEN, ``tool:``  OPEN, ``tool:``
                                         row alone        row alone
Setup, func                              +0.280 ns        +0.452 ns
Hold, func, fast                         +0.109 ns        +0.121 ns
Hold, shift, fast                        +0.109 ns        +0.112 ns
Hold, func and shift, slow               +0.237 ns        +0.340 ns
Power, sustained workload                59.8 mW          59.7 mW
Clock power                              24.6 mW          24.5 mW
Pad power                                16.7 mW          16.7 mW
Static IR drop, VDD and VSS              0.40%, 0.40%     0.41%, 0.43%
Placed cells                             37,974           35,430
Cell area                                721,433 um2      689,479 um2
Hold buffers                             2,143            658
Tie cells (spares' ties aside)           1,587            537
Clock tree cells                         2,578            2,563
Design repair buffers                    4,887            4,893
Wire length                              2,149,945 um     2,117,568 um
Core clock skew, slow                    0.521 ns         0.402 ns
Core clock insertion, slow               2.906 ns         2.844 ns
Worst SRAM read clock pin, slow          0.273 ns         0.125 ns
                                         (rf_bank0)       (rf_bank1)
Hand-off read-backs                      14 pass          14 pass
``signoff run --release``                not run          FAIL: routing
                                                          (``tool:``) alone
======================================== ================ ===================

7 Targets of the Recovery
=========================

Met on release 1.2: hold buffers (658, at most 800), placed cells (35,430,
at most 35,500), setup at slow (+0.452 ns, at least +0.40), core clock skew
and insertion at slow, every SRAM read clock pin within 0.15 ns, hold at
the fast corner of at least +0.10 ns in each mode.

Missed: clock power (24.5 mW, at most 16) and clock-tree cells (2,563, at
most 1,200), after the three attempts of run 21's record (no dummy loads;
leaves sized to their load with the gate clones; branches sized), each of
which lost the skew or the insertion that the tree builder's dummy loads and
16x buffers hold. Total power (59.7 mW, at most 52) follows the clock:
with the clock at 16 mW it would be about 51 mW.

8 Files
=======

``runs/signoff.csv`` holds the figures that the recording run of section 4
wrote (``signoff run --record``), and ``doc/kivu_tdc_layout.png`` is that
build's merged GDS drawn by ``make flow-final-image``. Sign-off's and the
own checks' logs stayed in the build folders, which are not committed.

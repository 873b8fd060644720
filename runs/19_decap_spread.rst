========================================
Run 19: Clean make signoff, Decap Spread
========================================

1 Setup
=======

``make signoff FLOW_CORES=8`` in a clean clone of commit 14e7d20, with its
own build folder (``make`` ran from 23:40 to 02:59 and exited 0). Stages through the
merged GDS took 1 h 28 min; sign-off and the own checks then ran side by side,
sharing the machine with run 20.

The run changes one thing against run 18: ``flow/decap_insert.tcl`` spreads
decap along long free gaps. Inside a gap it skips ahead to the first site
where the row's decap share falls below the target, where it used to stop
after the gap's first cells, so the rows between the core's west edge and
hb_bank2 (one free gap each) now get decap all along them. With the spread,
the target of 14% would have placed 14.1% of the rows (202,139 um2, tried on
run 18's global-route database), so the target was set to 12%, which places
about what run 18 placed and leaves the ECO the free sites that it had there.

2 Tool Output
=============

Placement, routing and the ECO::

    Floorplan: start utilization 52.2% (planned 52%), die 2465 x 2560 um
    Macro registers: 356 in all
    Macro antennas: 1040 diodes at 7 macros
    tree stage hold repair: 774 functional, 9 after the macro pin trim,
                            1,047 shift-mode buffers and 5 delay cells
    global route: setup +0.04 ns, hold +0.15 ns, overflow 0;
                  68 functional and 228 shift-mode hold buffers, 9 delay cells
    Decap: 14892 cells, 176300 um2, 12.3% of 1438001 um2 of rows
    detailed route: 0 violations
    ECO round 1: 12 electrical misses, setup 0.576, hold 0.041, shift hold 0.041 ns
    ECO round 1: 0 buffers at SRAM pins, 97 cells new, resized or moved
    ECO round 2: 0 electrical misses, setup 0.544, hold 0.112, shift hold 0.112 ns
    check_antennas after the ECO: 0 net violations

Sign-off (``signoff run --record``, the make's own run)::

    PASS  lock, design, size, structure, placement, equiv, crossings, antenna,
          electrical, parasitics, slack, corners, grid, bench, power, clocks,
          constrained, exceptions, sdc, coverage, ir, macros, rtl, lvs,
          gatesim, mutants, goals
    PASS  drc         3 of 3 items, 6543 s, extra rules included; 830 Pad.fR
                      markers where a bond pad meets its I/O cell, noted and
                      not counted
    OPEN  routing     top_layer, 56 port nets on TopMetal2 at the bond pads
                      (the tool: row)
    N/A   levels, faults, record (14 figures written to runs/signoff.csv)
    SIGNOFF OPEN kivu_tdc (not signed off): 28 passed; open: routing

Own checks on the same layout::

    tm2-spacing: PASS, narrowest gap beside a wide line 5.00 um
    layers: PASS, 845529 wire and via shapes of 36236 nets, none above Metal5
    antenna: 0 gates reported by Ant.b, 0 over 220 (1834 s)
    cells: start utilization 52.52%, decap 14892 cells, 176300 um2, 12.26%
    cells: decap spread, 4200 windows of 200 um with rows, 0 without decap
    cells: spare reach, farthest logic cell 145.2 um from a cluster; PASS
    reset-x: PASS, 1600 samples over 800 ns after reset, 0 with an unknown output
    scan-sim: chain lengths 1890, 1890, 1890, flush and random pattern, PASS
    mbist, mbist-fault (hb_bank2, 0x04), mbist-rf-fault (rf_bank1, 0x20): PASS
    clock-tree: PASS at every corner; skew 0.521 ns slow, 0.341 typical,
                0.248 fast; insertion 2.906 ns slow; hit-buffer clock pins
                0.085 ns from their read registers (slow)

``make signoff`` exited 0: sign-off open on the ``tool:`` row alone and
every own check passing on the same layout.

3 Results Against Run 18
========================

The figures below are sign-off's, at the slow corner unless stated.

======================================== ============== ==============
Figure                                   Run 18         Run 19
======================================== ============== ==============
Setup, func                              +0.305 ns      +0.280 ns
Hold, func and shift, fast               +0.109 ns      +0.109 ns
Hold, func and shift, slow               +0.237 ns      +0.237 ns
Decap, share of the rows                 11.61%         12.26%
Windows of 200 um without decap          10 of 4,200    0 of 4,200
Placed cells                             37,977         37,974
Cell area                                721,449 um2    721,433 um2
Wire length                              2,149,964 um   2,149,945 um
Power, sustained workload                59.8 mW        59.8 mW
Static IR drop, VDD and VSS              0.41%, 0.39%   0.40%, 0.40%
Core clock skew, slow                    0.521 ns       0.521 ns
======================================== ============== ==============

The netlist is run 18's up to the antenna diodes of the router's repair
(78 against 81): the flow is the same up to decap insertion, which takes free
sites only. Setup still binds in the search loop, from ``rd_data[70]`` of
hb_bank2 to ``hit_count[11]``, 0.025 ns below run 18 after a different
detailed route. Hold buffers are run 18's 2,143.

4 Diagnosis
===========

- Decap spread is closed at its cause; the share stays near run 18's.
- The reset simulation passes inside the make, with one netlist copy per run.
- This is the first ``make signoff`` from a clean checkout to end with
  sign-off open only on the ``tool:`` row and every own check passing, so
  run 19 is the layout of record.
- The hold buffers are unchanged: run 20 takes them on.

====================================
Run 18: Clean make signoff of Record
====================================

1 Setup
=======

``make signoff FLOW_CORES=8 SIGNOFF_CORES=8`` in a clean clone of commit
6233eb5, with its own build folder. The clone took the commits up to 9274f36
while it ran. They change records, the scan testbench, the own reports, the
copy of the netlist for the simulations and the ECO stage's count of misses,
and the ECO had not started when the last ECO change arrived, so the layout
is the one that ``make signoff`` builds at 9274f36. Stages through the merged
GDS took 1 h 48 min, sign-off and the own checks ran side by side after it.

The run carries every change of this round: the fixed outline, the SRAM
interface registers held at their pins for global placement (run 16), diodes
at every SRAM input, the ECO in rounds (run 17), delay cells on shift-mode
port paths, denser fill around the interpolator, and the RTL change of
review row T5.

2 Tool Output
=============

Placement, routing and the ECO::

    Floorplan: start utilization 52.2% (planned 52%), die 2465 x 2560 um
    Macro registers: 356 in all
    Macro antennas: 1040 diodes at 7 macros
    global route: setup +0.04 ns, hold +0.15 ns, overflow 0
    Decap: 14500 cells, 166934 um2, 11.6% of 1438001 um2 of rows
    ECO round 1: 12 electrical misses, setup 0.578, hold 0.041, shift hold 0.041 ns
    ECO round 1: 0 buffers at SRAM pins, 109 cells new, resized or moved
    ECO round 2: 0 electrical misses, setup 0.570, hold 0.112, shift hold 0.112 ns
    detailed route after antenna repair: 0 violations

Sign-off (``signoff run --record``, the make's own run)::

    PASS  design, size, structure, antenna, parasitics, corners, equiv, clocks,
          constrained, sdc, exceptions, placement, grid, crossings, coverage,
          bench, macros, power, lvs, gatesim, ir, rtl, mutants
    FAIL  electrical  nothing fails under kivu_tdc:electrical:slew/* and
                      capacitance/*: remove the rows
    FAIL  slack       nothing fails under kivu_tdc:slack:hold/shift/*: remove the row
    FAIL  drc         nothing fails under kivu_tdc:drc:*: remove the row (6425 s,
                      extra rules included; 830 Pad.fR markers noted, not counted)
    FAIL  record      nothing fails under kivu_tdc:record:*: remove the row;
                      14 figures written to runs/signoff.csv
    OPEN  routing     top_layer, 56 port nets on TopMetal2 at the bond pads
                      (tool: row)
    SIGNOFF FAIL kivu_tdc (not signed off): 24 passed; failed: drc, slack,
                 electrical, record; open: routing

The four stale rows are items that this run closed. They were removed
(commit 7d32e23), so the list now holds only the ``tool:`` row and the
project's own decap-spread row.

Own checks on the same layout::

    tm2-spacing: PASS, narrowest gap beside a wide line 5.00 um
    layers: PASS, 845503 wire and via shapes of 36236 nets, none above Metal5
    antenna: 0 gates reported by Ant.b, 0 over 220 (1565 s)
    cells: start utilization 52.52%, decap 11.61%, spare reach 145.2 um
    cells: MISS decap_spread, 10 windows of 200 um hold rows but no decap
    mbist, mbist-fault (hb_bank2, 0x04), mbist-rf-fault (rf_bank1, 0x20): PASS
    scan-sim: chain lengths 1890, 1890, 1890, flush and random pattern, PASS
    reset-x: FAIL, iverilog failed (exit 4)
    clock-tree: PASS at every corner; slow skew 0.521 ns, insertion 2.906 ns,
                hit-buffer clock pins 0.085 ns from their read registers

The reset check failed to compile because it and the memory test copied the
netlist to one file side by side. Run alone on the same netlist it passed
(1,600 samples over 800 ns, none unknown). Commit 9274f36 makes one copy per
make run.

Further runs on the same layout, with the list of open items as it now
stands::

    signoff run --record --only (all but DRC, LVS, gate simulation, mutants,
        coverage, equivalence, crossings): SIGNOFF PARTIAL, 19 passed,
        open: routing; runs/signoff.csv written (14 figures)
    signoff run --record (every check, extra DRC rules included, 6869 s for
        DRC): SIGNOFF OPEN, 28 passed, open: routing
    signoff run --release: SIGNOFF FAIL, 29 passed, failed: routing
        (the top-layer check, which a release cannot leave open)
    make handoff: every view built and read back, 147 s

3 Results Against Run 15
========================

The figures below are sign-off's, at the slow corner unless stated.

======================================== ============== ==============
Figure                                   Run 15         Run 18
======================================== ============== ==============
Setup, func                              +0.213 ns      +0.305 ns
Hold, func, fast                         met            +0.109 ns
Hold, shift                              -0.011 ns      +0.109 ns
SRAM input slew, worst over limit        0.895 ns       none over
SRAM output load, worst over limit       76.3 fF        none over
Stricter antenna deck, gates over 220    6              0
Density windows under 25%                2              0
Placed cells                             37,094         37,977
Utilization                              58.2%          58.3%
Power, sustained workload                60.3 mW        59.8 mW
Static IR drop, worst rail               0.47%          0.41%
Mutants caught, general draw             26 of 30       29 of 30
======================================== ============== ==============

The ten worst setup endpoints all belong to the search loop, from the
read register ``rd_data[70]`` of hb_bank2 to ``hit_count``, ``hits_left``
and ``push_data`` of the search (``make report-setup-paths``, which reads
0.34 ns below sign-off's slack and serves to rank). The SRAM read path,
the interpolator and the crossings come after them.

Hold buffers number 2,143: 852 from the functional repairs (774 after the
tree, 9 and 68 at global route, 1 in the ECO) and 1,277 from the shift-mode
repairs (1,047, 228 and 2), with 14 delay cells on port paths.
``make report-hold-buffers`` puts 1,535 of their loads on scan data inputs,
and 1,565 between registers whose shift-mode clocks differ by 0.3 to 0.6 ns.
The skew within the core tree, not the paths, therefore causes them.

4 Diagnosis
===========

- Holding the interface registers at the SRAM pins closed both electrical
  classes at their cause, and the search loop did not lose setup.
- Shift hold on the port paths is met with delay cells at their endpoints.
- The stricter antenna deck finds nothing with a diode at every SRAM input.
- Shape fill around the interpolator carried every window over 25%.
- Decap spread opened in the strip of rows between the core's west edge and
  hb_bank2, which is one free gap per row. ``flow/decap_insert.tcl`` places
  decap only at the start of a gap, so it needs to walk through a long gap.
  The fix was not made in this round, because it changes the layout.
- The shift-mode hold buffers come from skew of 0.3 to 0.6 ns between
  neighbours in the scan chains. Ordering the chains by clock leaf after the
  tree, or a tree under 0.25 ns, would remove most of them. Neither was tried.

Correction, written with run 20: the skew bands above came from ``make
report-hold-buffers`` as it then stood, which took the capturing register's
late arrival less the launching register's early arrival from the clock port,
so the derates counted on the whole tree, the stages that both registers
share included. Read past the deepest shared tree stage, as the timer's
common path pessimism removal does, the same database gives 24 loads at
0.6 ns and over, 269 at 0.3 to 0.6 ns, 1,041 at 0.1 to 0.3 ns, 315 under
0.1 ns and 430 on port or untimed paths. The cause stands: chain neighbours
by placement hang on tree branches that part near the root. Run 20 orders the
chains by the tree.

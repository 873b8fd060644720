===========================================
Run 20: Scan Chains in the Clock Tree Order
===========================================

1 Setup
=======

``make signoff FLOW_CORES=8`` in a clean clone of commit fc1afa9, with its
own build folder, started at 00:10 beside run 19. The commit is run 19's with
``flow/scan_reorder.tcl`` sourced in the tree stage; on the current commits
the same build is ``make signoff KIVU_SCAN_REORDER=1``.

Run 18 left 2,143 hold buffers, 1,535 of their loads on scan data inputs.
Its record put them down to skew of 0.3 to 0.6 ns between chain neighbours;
that figure left the shared part of the tree in (see the correction in run
18's record). Read past the deepest tree stage that two neighbours share, as
the timer reads hold, the stitch's order had 918 links with over 0.1 ns of
hold skew, 310 over 0.2 ns and 153 over 0.3 ns: neighbours by placement hang
on branches that part near the root, and the derates of 0.95 and 1.05 then
count on every stage below.

The tree stage now walks each domain's stretch of each chain depth first
through the tree: at each tree node the nearest of its registers and
subtrees comes next, and a subtree is finished before the walk leaves it.
Chains keep their flops, domains, lock-up latches and synchronizer pairs.
The order is written to ``scan_chains_cts.rpt``, which the scan simulation
and the hand-off read.

Tried first on run 18's placed database (tree stage and global route only,
4 threads), with a second order for comparison: the nearest register within
0.1 ns of the latest arrival left, which bounds each link's rise of arrival.
That order left 1,017 links over 0.1 ns, 201 over 0.2 ns and 55 over 0.3 ns
(119 mm of scan wire), because it does not follow the shared tree, and was
dropped.

2 Tool Output
=============

Tree stage (``4_1_cts.log``)::

    Scan reorder: before, 100323 um of scan wire, 918 links with hold skew
                  over 0.1 ns, 310 over 0.2, 153 over 0.3
    Scan reorder: after, 171317 um of scan wire, 71 links with hold skew
                  over 0.1 ns, 6 over 0.2, 0 over 0.3
    hold repair: 340 functional, 6 after the macro pin trim,
                 214 shift-mode buffers and 5 delay cells
                 (run 19: 774, 9, 1,047 and 5)

Global route, routing and the ECO::

    global route: overflow 0, demand 301,528 against run 19's 296,315;
                  47 functional and 57 shift-mode hold buffers, 9 delay cells
                  (run 19: 68, 228 and 9)
    Decap: 14876 cells, 176510 um2, 12.3% of 1438001 um2 of rows
    detailed route: 0 violations
    ECO round 1: 22 electrical misses, setup 0.669, hold 0.096, shift hold 0.096 ns
    ECO round 2: 0 electrical misses, setup 0.669, hold 0.128, shift hold 0.117 ns
    antenna rounds: 1 net over the ratio after each of three rounds
                    (net15703, gate _33087_/A, Metal2 cumulative ratio 270)

Cell classes (``scripts/cell_breakdown.tcl`` on each final database)::

    Class                        Run 19          Run 20
    Hold buffers, both modes     2,143 cells     679 cells
                                 34,962 um2      11,050 um2
    Placed cells                 37,974          36,510
    Placed area                  721,433 um2     697,570 um2

``make report-hold-buffers`` on each final database (loads of hold buffer
chains, shift mode, slow corner, skew past the shared tree stage)::

    Loads                        Run 19          Run 20
    on scan data inputs (SCD)    1,535           110
    skew 0.3 to 0.6 ns           269             16
    skew 0.1 to 0.3 ns           1,041           114
    skew under 0.1 ns            315             56
    skew 0.6 ns and over         24              24
    port or untimed              430             417

Sign-off (``signoff run --record``, the make's own run)::

    PASS  27 groups, drc (6103 s, extra rules included) and lvs among them
    FAIL  antenna     net15703 on Metal2 at _33087_/A (ratio 270.18, at most 200)
    OPEN  routing     top_layer (the tool: row)
    SIGNOFF FAIL kivu_tdc (not signed off): 27 passed; failed: antenna;
                 open: routing

Sign-off's figures against run 19's (slow corner unless stated)::

    Figure                       Run 19          Run 20
    Setup, func                  +0.280 ns       +0.400 ns (search loop,
                                                 rd_data[68] to push_data1[27])
    Hold, func, fast             +0.109 ns       +0.118 ns
    Hold, shift, fast            +0.109 ns       +0.112 ns
    Placed cells                 37,974          36,510
    Cell area                    721,433 um2     697,570 um2
    Wire length                  2,149,945 um    2,183,577 um
    Power, sustained workload    59.8 mW         59.8 mW
    Static IR drop, worst rail   0.40%           0.40%
    Core clock skew, slow        0.521 ns        0.511 ns

Own checks: cells (decap 12.27%, 0 windows without decap, spare reach
146.0 um), tm2-spacing, layers, reset-x, MBIST with both faults and the
clock tree passed; the scan flush passed through all three reordered chains
on the final netlist, read with ``scan_chains_cts.rpt``. The stricter antenna
deck failed on the same gate (Ant.b_Metal2, ratio 270.8, two polygons).
``make signoff`` exited 2.

3 Diagnosis
===========

- Ordering the chains by the tree removed the cause: hold buffers fell from
  2,143 to 679. In the tree stage and at global route the shift-mode repairs
  inserted 271 buffers against 1,275 and the functional ones 393 against
  851 (their constraints leave scan_en free, so they repair scan data paths
  too). The cost is 71 mm more scan wire and 1.8% more global-route demand;
  setup at the ECO rose from +0.544 to +0.669 ns.
- The ECO's last antenna rounds left one gate over the router's ratio on a
  net that the reorder does not touch (a fan-out buffer in the search logic
  to nand3 gates 420 um north, along the channel between the hit-buffer
  columns). Each of the three rounds placed its diode about 95 um from the
  gate, since the rows beside it held cells and decap, and the router joined
  the diode away from the gate's Metal2 run. Sign-off's antenna check fails
  on it, so run 20 is not the layout of record.
- ``flow/eco.tcl`` now removes the decap beside each gate that the checker
  still reports before the second and third rounds. Run 19's ECO found no
  antenna violation, so its layout does not change. Section 4 has the ECO
  run again with that change on run 20's routed database.
- Next: the reorder on by default, in a clean ``make signoff``.

4 The ECO Again, With Room for the Diode
========================================

The ECO stage (``do-6_1_fill``, 8 threads) ran again from run 20's routed
database (``5_route.odb``) in a scratch clone at commit e6b590a with
``KIVU_SCAN_REORDER=1``, then the final report, the merged GDS, seal ring and
fill, ``signoff run --record`` and the own checks, as ``make signoff`` runs
them after the flow. The ECO reached the same state as run 20's::

    ECO round 2: 0 electrical misses, setup 0.669, hold 0.128, shift hold 0.117 ns
    antenna round 1: 1 net over the ratio, 1 diode
    ECO antennas: 1 gates over the ratio, 12 decap cells removed beside them
    antenna round 2: 1 diode, placed with no cell moved
    check_antennas: 0 net violations

Sign-off and the own checks on that layout::

    SIGNOFF OPEN kivu_tdc (not signed off): 28 passed; open: routing
        (drc 4844 s with the extra rules, antenna and lvs among the passed)
    setup +0.400 ns; hold +0.230 ns slow, +0.118 ns fast (func),
        +0.112 ns fast (shift); 36,509 placed cells, 697,564 um2
    antenna (stricter deck): 0 gates over 220
    cells, tm2-spacing, layers, reset-x, MBIST with both faults: PASS
    scan-sim through the reordered chains on the final netlist: PASS
    clock-tree: PASS; skew 0.511 ns slow, 0.333 typical, 0.257 fast;
        insertion 2.880 ns slow

The sequence exited 0. This layout was not built by one ``make signoff``
from a clean checkout (the ECO was run again by hand on run 20's routed
database, and the commit differs from fc1afa9 in the ECO's antenna rounds),
so it is not the layout of record. It shows that the reorder and the ECO
change together reach the verdict of run 19 with 1,464 fewer hold buffers
and 0.12 ns more setup slack. The next clean ``make signoff`` can run with
``KIVU_SCAN_REORDER=1``.

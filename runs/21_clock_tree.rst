=====================================================
Run 21: Clock Tree Power, Scan Order and Release 1.2
=====================================================

1 Cause
=======

The tree of run 19 (release 1.1) was read from its tree-stage database with
``flow/clock_tree_levels.tcl``, which walks each clock from its pad through
every buffer, gate and multiplexer to the clock pins. It holds 1,718
``sg13g2_buf_16`` from the tree builder, 218 balance buffers and delay stages
and 642 dummy loads, for 5,302 registers, ten macro clock pins and the
interpolator. The tree builder chose the 16x cell as root, leaf and
characterization buffer alike, and 1,102 of its buffers drive less than
100 um of wire. 720 of the buffers and 288 of the dummy loads sit below the
144 derandomizer clock gates, whose 18 registers each are spread over 170 to
220 um, so the fanout limit of 8 gave every gate a small tree of five
buffers and two dummy loads. The hit buffer's four read gates had four levels
of buffers below them, which put their 32 registers each 0.1 to 0.2 ns after
the clock's median, and the readout-FIFO read ports hung on the tree
builder's separate macro tree.

2 Changes
=========

Each change was judged from run 19's placed database (``3_place.odb``) at the
tree stage, at 4 threads, with placement estimates of the wires at the slow
corner (``scripts/check_clock_tree.tcl`` for skew, insertion and the macro
pins; ``scripts/tree_figures.tcl`` for the search loop, the read gates'
gating checks, slew and hold buffers; typical-corner clock power with the
default activity). The figures of run 19 at the same stage are given beside.

- A, no dummy loads (``-dont_use_dummy_load``): 2.3 mW of clock power, but
  skew 0.547 ns, insertion 3.527 ns (over 3.5) and the search loop at
  +0.041 ns. Dummy loads were the tree builder's only balance.
- D, clock gates cloned ahead of the tree (``flow/clock_gate_split.tcl``,
  144 gates into 432, at most 8 registers each) and their buffers taken out
  after it, read clocks moved to their read registers' leaves, leaves sized
  to their load (smallest of ``buf_2`` to ``buf_16`` under 0.12 ns of output
  slew at slow, no smaller than its input wire allows for antennas) and then
  a size up or down until each leaf's registers arrive within 0.03 ns of the
  clock's median (``flow/clock_sizing.tcl``).
- E, D with the branch buffers sized to their load as well, down to ``buf_8``:
  insertion 3.669 ns and skew 0.587 ns, because the branch delays add up
  along the trunk. Dropped.
- F, D with each read gate's tree rebuilt in two levels, one buffer and
  leaves of at most 8 registers.
- G, F with the read gates aimed 0.15 ns ahead of the median (useful skew for
  the search loop, which these registers launch) and gates early by more
  than 0.10 ns delayed by a stage.
- H, G with a guard against moving a gate past its target: the guard left
  other gates late (skew 0.653 ns). Dropped.
- I, G with six balance rounds in place of four, so that gates moved too far
  get their delay stage.

All changes except the clock gate clones also took effect with the macro tie
cells shared (``flow/tie_merge.tcl``, 1,208 tie cells on the SRAMs' constant
inputs down to 158), which changes the global placement. The figures of the
first table are from run 19's placement, without shared ties.

The figures of each change at the tree stage are listed below (placement
estimates, slow corner except the power, which is at the typical corner with
the default activity and so reads above sign-off's workload figure).

===================================== ======= ======= ======= ======= ======= ======= =======
Figure                                Run 19  A       D       E       F       G       I
===================================== ======= ======= ======= ======= ======= ======= =======
Core clock skew, ns                   0.344   0.547   0.428   0.587   0.424   0.465   0.304
Insertion from the pad, ns            3.326   3.527   3.418   3.669   3.388   3.329   3.294
Worst macro read clock pin, ns        0.196   0.208   0.087   0.076   0.087   0.087   0.087
Search loop setup, ns                 +0.257  +0.041  +0.161  -0.032  +0.177  +0.343  +0.435
Worst read-gate gating check, ns      +0.883  +0.761  +0.936  +0.980  +1.276  +1.088  +1.216
Worst clock slew at slow, ns          0.444   0.463   0.372   0.382   0.371   0.400   0.543
Clock power, typical, mW              26.9    24.7    21.9    19.6    21.5    21.9    21.9
Hold buffers / port delay cells       1,830/5 607/5   630/5   598/12  560/5   586/5   596/5
Clock tree cells                      2,581   1,943   1,182   1,191   1,120   1,173   1,178
Placed cells                          36,361  34,494  34,044  34,028  33,912  33,991  34,006
===================================== ======= ======= ======= ======= ======= ======= =======

The worst macro read clock pin of run 19 and of A is ``rf_bank0``, which
misses the 0.15 ns budget there too; from D on the read ports sit on their
registers' leaves. The slowest clock slew is at a read gate's clock pin in
every column, on a trunk net that the placement estimate reads as one long
wire; sign-off read 54.7 ps at the typical corner for run 19's 0.444 ns. The
clock tree cells are counted by ``flow/clock_tree_levels.tcl``: tree
builder's buffers, balance stages, other buffers on clock nets and dummy
loads; the clock gates (437 from D on) are counted apart. The hold buffers
were all placed with the scan chains in the tree's order, which run 19 did
not have.

Clock power is where the changes fall short. Leaf sizing and the gate clones
take it from 26.9 to 21.9 mW at this stage (19%). The 622 ``buf_16`` that
remain are the trunk and its branches, 154 of them repeaters with a fanout
of one or two at levels 3 to 13, which set the insertion delay. E sized them
to their load and lost 0.34 ns of insertion and the search loop, so the
branch buffers stay at 16x. With run 19's share, sign-off's 24.6 mW would
become about 20 mW against the job's 16 mW.


3 From the Release Placement
============================

The first release run at commit f5aca19 (I with shared ties) was stopped at
its tree stage, because from its own placement the same tree read 0.634 ns
of skew and 3.533 ns of insertion, both over the limits at this stage, and
``rf_bank0``'s read port 0.173 ns from its registers. The late branch was
the readout FIFO's write side (``a_din``, ``wr_gray``, 3.56 to 3.67 ns in the
flow's clock report against a median of 3.25), and the earliest sinks sat
below one derandomizer gate that the balance had moved up and delayed in
turn. Five further variants were run from that placement (``3_place.odb`` of
the stopped run, 4 threads, tree stage only):

- J and K, late leaves at ``buf_16`` moved one stage up the tree: the move
  loads the trunk net above and made the whole branch later.
- N, late leaves moved to any tree net within 200 um that arrives early
  enough and has room; P, N with gates that had a delay stage never moved up
  again; Q, P with a reach of 300 um. None moved the FIFO leaves, for want of
  such a net nearby, and the skew stayed at 0.587 ns.
- M, the tree builder's dummy loads kept with the gate clones and the
  read-gate trees: skew 0.528 ns and 27.9 mW, more clock power than run 19.
- O, the tree of run 19 with only the read clocks moved to their registers'
  leaves, the scan chains in the tree's order and the shared ties.

========================= ======= ======= ======= ======= ======= ======= =======
Figure, release placement I       J       K       M       N       Q       O
========================= ======= ======= ======= ======= ======= ======= =======
Core clock skew, ns       0.634   0.779   0.825   0.528   0.587   0.587   0.330
Insertion, ns             3.533   3.774   3.725   3.536   3.486   3.486   3.313
Worst read clock pin, ns  0.173   0.080   0.080   0.135   0.173   0.173   0.064
Search loop setup, ns     +0.405  -0.206  +0.405  +0.343  +0.404  +0.404  +0.427
Clock power, mW           22.5    22.9    22.7    27.9    22.7    22.8    26.7
Hold buffers / port cells 509/5   735/12  514/5   546/8   534/5   561/5   524/5
Clock tree cells          1,139   1,179   1,138   1,536   1,139   1,135   2,566
Placed cells              32,830  33,103  32,834  33,267  32,855  32,878  33,984
========================= ======= ======= ======= ======= ======= ======= =======

Only O holds skew and insertion at run 19's figures at this stage (0.344 and
3.326 ns), so O was built as release 1.2 (section 5), and the sized tree
stays in the flow behind ``KIVU_CLOCK_SIZING`` (0). Leaf sizing balances only as far as
the leaf sizes reach, about 0.1 ns, while the dummy loads of the tree builder
balance whole branches, which is what the FIFO write side needed here. The
clock power target is therefore missed after three attempts that each
measured the cause: removing the dummy loads alone (A), sizing the leaves to
their loads with the gate clones (D to Q, 19% less clock power, but skew
over the limit from the release placement) and sizing the branches as well
(E, insertion over the limit).

4 Global Route
==============

The trees I (from run 19's placement) and O (from the release placement,
the release's own tree: its tree-stage database has the SHA-1 of O's) were
taken through global route with the flow's own repair (4 threads), and read
in the same way as above on the global-route databases.

=================================== =========== =========== ===========
Figure at global route              Run 19      I           O
=================================== =========== =========== ===========
Search loop setup                   +0.136 ns   +0.396 ns   +0.355 ns
Worst setup, functional             +0.136 ns   +0.396 ns   +0.355 ns
Worst hold, functional              +0.219 ns   +0.330 ns   -0.018 ns
Read-gate gating checks, worst      +1.143 ns   +1.236 ns   +1.089 ns
Hold buffers / port delay cells     2,126 / 14  760 / 19    623 / 15
Antenna diodes, all / on clock nets 1,113 / 1   1,139 / 2   1,130 / 1
Router antenna repair               73 diodes   99 diodes   90 diodes
=================================== =========== =========== ===========

The search loop binds in every column. In O it gains 0.22 ns on run 19
without any change to the read gates: the shared ties and the reordered
chains moved the placement and took the hold buffers off its registers'
scan inputs. O's worst hold in this reading is a placement estimate on the
global-route netlist; the flow's own estimate on the global routes read
+0.15 ns there, and the ECO stage repairs on extracted wires. The channel
path that read +0.044 ns at I's tree stage (``read_ptr`` to ``lead_time`` of
channel 2) was repaired at global route.

5 Release Run
==============

The release run was ``make signoff FLOW_CORES=8`` in a clean clone of
commit 360638a with its own build folder, started at 10:47. Its tree-stage
database had the SHA-1 of O's (``4_1_cts.odb`` cc96b586). The flow reached
the merged GDS at 12:25; the ECO stage needed two rounds (round 1: 6
electrical misses, setup +0.479 ns, hold -0.033 ns on the extracted wires;
round 2: no miss, setup +0.460, hold +0.124, shift hold +0.108 ns).

Sign-off (``signoff run --record``) was stopped at 12:40 after its first 21
checks, because two had already decided the verdict::

    FAIL  equiv        5 of 6 items passed, 616 s
            fail macros: 4 of 1897 macro inputs differ from the synthesised
            netlist: u_core.u_hit_buffer.hb_bank3.u_macro/B_CLK, hb_bank2,
            hb_bank1, hb_bank0 B_CLK
    ERROR power        0 of 1 items passed, 836 s
            error run: the workload test=workload fails on the final netlist:
            BENCH FAIL, after: ERROR at 10926.750 ns: event 0 (T 1181): hit
            00781fec missing without TRL_TRUNC

The cause is in the tree stage: the step that moves each SRAM read clock to
the leaf of its read registers also moved the hit buffer's four ``B_CLK``
pins, whose registers (``rd_data``) sit behind the read clock gates, onto
those gated leaves. A read port behind the read gate no longer samples its
address in every cycle, which would explain the missing hit; the failing
case was not traced in simulation. The readout FIFO's read ports, whose
registers share their ungated ``ro_clk``, were moved correctly. The same
step ran in every variant from D on, so the hit-buffer rows of the macro
read-pin figures in sections 2 and 3 are of functionally wrong trees; the
FIFO rows, skew, insertion and the search loop are not affected by it.
Commit 24abce8 lets a read clock move only to a leaf behind the same clock
gate as itself (none for the hit buffer's ports, which then stay on the
macro tree and are balanced by delay stages as in run 19).

The other checks that ran passed: lock, design, size, structure, crossings,
grid, placement, bench, antenna, parasitics, electrical, slack, corners,
clocks, exceptions, constrained, sdc, macros and coverage; routing was open
on the ``tool:`` row alone. The own checks that finished inside the make
passed (cells, TopMetal2 spacing, layers, reset, scan shift on the final
netlist through the reordered chains, memory test with both faults); the
stricter antenna deck and the clock-tree check did not run to their end.
Sign-off's slack at the slow corner was +0.184 ns on the search loop
(``hit_count[11]``), where the ECO had read +0.460 ns. Run 20 showed the same
gap (+0.669 against +0.400 ns), so the ECO's reading of this path is 0.27 ns
above sign-off's; its cause is not yet found, and the setup target of
+0.40 ns needs it.

=================================== ============== ==============
Figure                              Release 1.1    Run 21
                                    (run 19)       (failed)
=================================== ============== ==============
Sign-off verdict                    OPEN, tool row FAIL, equiv and
                                    alone          workload
Setup, func, slow                   +0.280 ns      +0.184 ns
Hold, func, fast                    +0.109 ns      +0.123 ns
Hold, shift, fast                   +0.109 ns      +0.104 ns
Placed cells                        37,974         35,420
Hold buffers and port delay cells   2,143          639
Tie cells                           1,587          537
Clock tree cells                    2,581          2,566
=================================== ============== ==============

The first release attempt (commit f5aca19, the sized tree I with shared
ties) was stopped at its tree stage for the figures of section 3, and its
build folder kept for the variants run from its placement.

With commit 24abce8, the tree stage from run 21's placement (4 threads)
left the four hit-buffer read ports on the macro tree ("no read registers
on its own clock, left in place") and moved the two FIFO read ports, with
the same skew in the flow's clock report as run 21 (0.348 ns). That build
was taken on through routing and the ECO stage (10 and 12 threads, ORFS
stage targets, not a clean ``make``; ECO round 3: no electrical miss, setup
+0.594, hold +0.129, shift hold +0.117 ns on the flow's extraction), and
sign-off's equivalence check passed on its final netlist::

    PASS  equiv        6 of 6 items passed, 23 s
    PASS  slack        42 of 42 items passed, 137 s
    figures: period_ns=8.5 setup_slack_ns=0.3183 hold_slack_ns=0.11252

The setup slack at sign-off is again 0.28 ns below the ECO's reading, and
under the +0.40 ns target. ``make check-clock-tree`` on that build, with
sign-off's parasitics of the slack run, passed at every corner::

    clock-tree: slow_1p08V_125C  skew 0.407 ns (limit 0.60), insertion 2.856 ns
    clock-tree: slow_1p08V_125C  hb_bank0..3 B_CLK worst 0.069, 0.086, 0.072,
                0.052 ns; rf_bank0 0.071 ns, rf_bank1 0.125 ns (limit 0.15)
    clock-tree: fast_1p32V_m40C  skew 0.217 ns, insertion 1.330 ns
    clock-tree: typ_1p20V_25C    skew 0.264 ns, insertion 1.879 ns
    clock-tree: PASS at slow_1p08V_125C, fast_1p32V_m40C, typ_1p20V_25C

The skew (0.407 ns), insertion (2.856 ns) and every read clock pin, the
readout FIFO's included, are inside the job's targets on that build; the
GDS, DRC, LVS, power and the rest of sign-off were not run on it. It is no release: a clean ``make signoff`` at the fixed commit is
the next step, and its skew, insertion, read-clock and setup figures decide
the targets that this record leaves open.


6 Tree by Level
===============

The trees before and after are written level by level, with each cell's
master and fanout, the repeaters by the wire that they drive, and the dummy
loads with the branch that each sits on, by ``flow/clock_tree_levels.tcl``
at the tree stage (``reports/clock_tree_levels.rpt`` of every flow run from
this one on). The three reports are kept beside this record: release 1.1
(``21_tree/run19_tree_stage.rpt``, read from run 19's tree-stage database),
run 21 (``21_tree/run21_tree_stage.rpt``, written by the release run) and the sized tree I (``21_tree/sized_tree_I.rpt``). Their totals are
listed below.

=============================== ============ ============ ============
Cells of the clock trees        Release 1.1  Run 21       Sized tree I
=============================== ============ ============ ============
Tree builder's buffers          1,718        1,714        1,082
                                (all 16x)    (all 16x)    (622 16x,
                                                          292 8x, 97
                                                          4x, 71 2x)
Balance stages                  218          209          93
Dummy loads                     642          640          0
Buffers from design repair      3            3            3
Clock tree cells                2,581        2,566        1,178
Clock gates                     149          149          437
=============================== ============ ============ ============

Run 21's tree is release 1.1's by construction, built on a placement that
the shared ties moved. The dummy loads stay, for the
reason given in section 3: without them the branches are balanced only as
far as leaf sizes reach. Two balance stages in run 21 (one in run 19)
drive nothing, left behind when their gate moved further up the tree; they
are counted above and are not removed by the flow.

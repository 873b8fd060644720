======================================================
Run 23: Revision 2 as a Metal-Only Change, Release 1.3
======================================================

1 Change
========

Revision 2 reads 0x4B5402 from ``CHIP_ID`` and adds ``STATUS.QUEUE_FULL``
(bit 7), the valid bit of the trigger queue's eighth entry, sampled in the
cycle that loads the read word. The RTL change (``cfg_regs.sv``, with the
bit brought out of ``trig_queue.sv``) is the one change that the freeze
allows for this revision, so that the part can report a full queue and
software can tell the revisions apart.

The layout of release 1.2 (run 22) is taped out, so revision 2 is made on it
in the metal layers alone, with the spare-cell clusters that were placed for
such a change. No cell is added, removed, resized or moved, and every
base-layer mask of release 1.2 is reused.

2 Patch
=======

``read_word`` loads only in the ``respond`` cycle, so its next state is
``respond ? {read_addr, read_data}[bit] : read_word[bit]``. Synthesis folded
the ``CHIP_ID`` constant into the next-state logic of bits 0 and 1, so there
is no constant net to swap. The patch is therefore three next-state
functions, with A5 and A7 the full 7-bit decodes of ``read_addr``:

- bit 7: D7 or (``respond`` and A5 and ``queue_full``);
- bit 1: D1 or (``respond`` and A7);
- bit 0: D0 and not (``respond`` and A7).

At a read of ``STATUS`` the base's D7 is 0, and at a read of ``CHIP_ID`` its
D1 is 0 and its D0 is 1 (0x4B5401). Each function is therefore a mux on the
base's next state: bit 7 takes ``queue_full`` at a read of address 5, and
bits 1 and 0 swap their next states at a read of address 7. The decode
shares its first stages between the two addresses (address bits 6 to 3 low,
bits 2 and 0 high, ``respond`` high), and address 7 is taken from the
address-5 decode so that ``read_addr[1]`` gets one new sink, not two:

=============== ======== ================================================
Net             Cell     Function
=============== ======== ================================================
addr_65_zero    nor2     not a6 and not a5
addr_43_zero    nor2     not a4 and not a3
addr_high_n     nand2    not (addr_65_zero and addr_43_zero)
addr_20_n       nand2    not (a2 and a0)
addr_odd_4      nor2     address 5 or 7
read_odd_4_n    nand2    not (addr_odd_4 and respond)
read_status     nor2     read of 5: not read_odd_4_n and not a1
read_chip_id    nor2     read of 7: not read_odd_4_n and not read_status
word7_next      mux2     read_status ? queue_full : D7
word1_next      mux2     read_chip_id ? D0 : D1
word0_next      mux2     read_chip_id ? D1 : D0
=============== ======== ================================================

That is 11 gates, three mux2 and eight nand2 or nor2, and no inverter. The
queue's eighth valid flop is ``u_core.u_trig_queue.aged[89]`` in the base:
the revision-2 synthesis names it ``u_trig_queue.full``, and the register
names of the two syntheses differ in that flop alone. Sign-off's ``equiv``
against the revision-2 synthesis proves the choice.

``flow/metal_eco.tcl`` (``make flow-rev2``) finds the flops, nets and free
spare gates by query on release 1.2's final database. A gate is free while
its inputs are on its cluster's tie nets and its output drives nothing.
Every cluster holds one mux2, so the three muxes are placed together over
the six nearest free muxes, and the decode gates follow in signal order.
Each gate comes from the cluster with the least wire to the nearest pin of
every net that it joins, and no cluster gives more than four of its eight
gates. The script clears ``dont_touch`` on the eleven gates only (their
tie nets keep it), starts incremental global routing, takes the inputs off
the tie nets, connects the gates, and removes the wires of every touched
net. It then routes with the base's layers and capacities (Metal2 to
Metal5, ``flow/fastroute.tcl``), repairs antennas with jumpers only, and
stops if any cell was added, removed, resized or moved. The patch report
(``patch.txt``) reads::

    gate word7_next    mux2_1   spare_4_4_mux0           415.1 um to the nearest pin of each net
    gate word1_next    mux2_1   spare_3_4_mux0           455.2 um to the nearest pin of each net
    gate word0_next    mux2_1   spare_3_5_mux0           794.9 um to the nearest pin of each net
    ...
    tap addr0       u_core.u_cfg_regs.read_addr\[0\]         7 sinks before, 8 after
    tap respond     u_core.u_cfg_regs.respond                3 sinks before, 4 after
    tap addr1       u_core.u_cfg_regs.read_addr\[1\]         7 sinks before, 8 after
    tap queue_full  u_core.u_trig_queue.aged\[89\]           4 sinks before, 5 after
    cluster spare_4_4: 3 of 8 gates used (spare_4_4_mux0, spare_4_4_nor1, spare_4_4_nor0)
    cluster spare_3_5: 4 of 8 gates used (spare_3_5_mux0, spare_3_5_nor0, spare_3_5_nand1, spare_3_5_nand0)
    cluster spare_3_4: 4 of 8 gates used (spare_3_4_mux0, spare_3_4_nor1, spare_3_4_nand1, spare_3_4_nor0)
    nets routed again: 29 (18 had wires)
    cells added, removed, resized or moved: 0 of 214674

The tapped nets are listed below with their sinks. None carried eight sinks
before the patch, so no existing sink had to move behind a spare buffer.
``read_addr[0]`` and ``read_addr[1]`` reach eight, the kit's limit, and
sign-off's electrical check passes on them.

=================== ======== ======= =======================================
Net                 Before   After   Patch gate
=================== ======== ======= =======================================
read_addr[6]        4        5       addr_65_zero
read_addr[5]        4        5       addr_65_zero
read_addr[4]        4        5       addr_43_zero
read_addr[3]        5        6       addr_43_zero
read_addr[2]        2        3       addr_20_n
read_addr[1]        7        8       read_status
read_addr[0]        7        8       addr_20_n
respond             3        4       read_odd_4_n
aged[89] (queue)    4        5       word7_next
D7 (``_02439_``)    1        1       word7_next (the flop's D pin moves to
                                     the mux output)
D1 (``_02445_``)    1        2       word1_next, word0_next
D0 (``_02446_``)    1        2       word1_next, word0_next
=================== ======== ======= =======================================

A first version of the script created the new nets after incremental
routing had started, and the router left all eleven of them open (sign-off
``routing`` and ``parasitics`` on the first trial build); incremental
routing now starts ahead of the edits.

3 Routing
=========

The detailed router read 522 violations after its first pass (249 Metal1
and 132 Metal2 spacing among them) and none after the fourth, in 11 minutes
at 4 threads. To clear them it rewrote wires of nets that the patch did not
touch: sign-off's ``frozen`` check counts 293 nets rerouted, against the
29 that the patch touched (18 of them had wires, 11 are new).

The cause lies in the base, not in the patch. The same router run on
release 1.2's final database with no edit at all (incremental global
routing and detailed routing at 4 threads, outside the flow) reads 377
violations after its first pass (249 Metal1, 127 Metal2 and 1 Metal3
spacing) and rewrites 270 nets, 151 of them clock nets with the tree's
non-default rule. A comparison of every net's wire between the databases
(a hash of each net's wire, ``openroad -python``) gives:

=================================== ============== =========================
Database against release 1.2        Nets changed   Of them, also changed
                                                   with no edit
=================================== ============== =========================
Release 1.2 routed again, no edit   270            270
Revision 2                          290 and 11 new 270
=================================== ============== =========================

The patch itself therefore changed the wires of 20 existing nets: the 18
that it touched and two beside them (``_19288_`` and
``u_core.u_spi_slave.bit_count[3]``). The 270 come from the router's
reading of the non-default spacing of the clock nets, which sign-off holds
to the LEF's spacing and passes. Taking the rule off those nets for the
routing run did not help: with no edit, the router then found no
violation but rewrote 333 nets with the rule. Every rewritten wire stays on
Metal1 to Metal5, so the change stays metal-only, but the aim that every
other net keep its wires is not met. Holding them would need a routing
session in which the untouched nets are special nets, with the changed
nets' wiring spliced back; that was not built. The wire length grew by
4,095 (2,117,568 to 2,121,663 um) um. The router's antenna check found no violation, so no jumper
was needed.

The change stage repeats exactly at 4 threads: the trial build in the work
tree and the release build both wrote ``6_1_fill.odb`` with SHA-1
17b9ca63.

4 Release Run
=============

Release 1.3 is commit 9f79f0c, built by ``make signoff FLOW_CORES=6
SIGNOFF_CORES=8`` in a clean clone with its own build folder:

1. ``make base`` took release 1.2's sources out of commit 0b54bb0 and ran
   its flow at 6 threads (1 h 53 min). Its databases equal run 22's:
   ``3_place.odb`` 101a82f4, ``4_1_cts.odb`` bd53a5f9, ``5_route.odb``
   082f05db, ``6_1_fill.odb`` 144931a7. The base was built in the clone at
   commit 5dcc16a, whose base sources are those of the release commit, and
   ``make signoff`` at the release commit found them equal and did not build
   them again.
2. The revision-2 synthesis (27,220 cells against the base's 27,244), the
   change stage (15 min), the final report and the merged GDS with release
   1.2's Activ and GatPoly fill (``flow/finish_gds.py -rd front_end``).
3. ``signoff run --record`` and every own check, then ``make
   report-patch-paths``, ``make handoff`` and ``make handoff-bad``, and the
   failing cases of the new checks.

Sign-off's verdict on the layout is ``SIGNOFF OPEN``: 29 checks passed,
with routing open on the ``tool:`` row alone (the 56 bond-pad ports on
TopMetal2). Its ``frozen`` check, with release 1.2's final database as the
start, passed every kept item, and its report gives 0 cells added, removed,
resized and moved and 293 nets rerouted::

    PASS  frozen       6 of 6 items passed, 294 s
    PASS  equiv        6 of 6 items passed, 695 s
    PASS  electrical   19 of 19 items passed, 270 s
    PASS  slack        42 of 42 items passed, 280 s
    PASS  drc          3 of 3 items passed, 9004 s
    PASS  lvs          24 of 24 items passed, 1666 s
    SIGNOFF OPEN kivu_tdc (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

``gatesim`` ran every bench run, the seven revision-2 cases included, on the
revision-2 synthesis and on the final netlist (24 of 24 items). Every own
check passed on the same layout:

=============================== ===============================================
Check                           Result
=============================== ===============================================
``make check-cells``            52.52% start, decap 12.28% with no empty
                                window, 11 spare gates used and 565 free,
                                reach 145.5 um to clusters with a free gate
``make check-mask-layers``      13 layers differ, all metal, via or metal
                                fill; no instance moved (section 5.2)
``make check-clock-tree``       skew 0.402 ns, insertion 2.844 ns, read
                                clock pins at most 0.126 ns (rf_bank1), slow
``make check-antenna``          2 gates reported by the stricter deck, both
                                at or under 220
``make check-tm2``              5.00 um narrowest gap
``make check-layers``           no signal or clock wire above Metal5
``make check-reset-x``          no unknown output for 800 ns after reset
``make check-mbist``            CHIP_ID 0x4B5402, both faults reported
``make signoff-scan-sim``       3 x 1,890 flops shift through
``make report-patch-paths``     every new path met at every corner and mode
                                (section 6)
=============================== ===============================================

``make handoff`` built every view of the revision-2 layout and read each
back (14 checks in 171 s), and ``make handoff-bad`` saw its 9 checks fail on
their 10 bad cases. The hand-off LEF's 60 pins equal release 1.2's pin for
pin, and the pad list (``kivu_tdc_pads.csv``) is identical to release
1.2's, so the part drops into the same package and board.

``signoff run --release -j 10`` then ran on the same layout in the same
clone, with the recording run's figures in its ``runs/signoff.csv`` (the
file committed after the run). It failed on the ``tool:`` row alone, which
a release cannot leave open::

    PASS  frozen       6 of 6 items passed
    FAIL  routing      5 of 6 items passed, 675 s
            fail top_layer: 56 nets above Metal5: core_clk on TopMetal2 at 2065.000 2455.000 um, ...
    PASS  lvs          24 of 24 items passed, 1729 s
    PASS  drc          3 of 3 items passed, 2157 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL kivu_tdc (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

5 Figures
=========

5.1 Releases 1.2 and 1.3
------------------------

The two releases' sign-off figures are compared below, each from its own
release run (run 22 for 1.2, run 23 for 1.3).

===================================== ================== ==================
Figure                                Release 1.2        Release 1.3
===================================== ================== ==================
Synthesized cells                     27,244             27,220
Placed cells                          35,430             35,430
Cell area                             689,479 um2        689,479 um2
Wire length                           2,117,568 um       2,121,663 um
Vias                                  260,344            260,456
Setup at slow (func)                  +0.452 ns          +0.452 ns
Hold at slow, func and shift          +0.340, +0.340 ns  +0.340, +0.340 ns
Hold at fast, func and shift          +0.121, +0.112 ns  +0.121, +0.113 ns
Power, sustained workload             59.66 mW           59.66 mW
Clock power                           24.49 mW           24.49 mW
Static drop, VDD and VSS              0.41%, 0.43%       0.41%, 0.43%
Core clock skew, insertion at slow    0.402, 2.844 ns    0.402, 2.844 ns
Worst SRAM read clock pin at slow     0.125 ns           0.126 ns
Spare reach                           145.5 um           145.5 um
Cells added, removed, resized, moved  --                 0, 0, 0, 0
Nets rerouted                         --                 293
===================================== ================== ==================

5.2 Mask layers
---------------

``make check-mask-layers`` compared the merged GDS of the base and of
revision 2 layer by layer (XOR over the flattened top, 57 layers)::

    mask-layers: 8/0 Metal1.drawing differs, XOR 2.6984 um2
    mask-layers: 10/0 Metal2.drawing differs, XOR 487.5720 um2
    mask-layers: 10/22 Metal2.filler differs, XOR 1467.8017 um2
    ...
    mask-layers: 67/22 Metal5.filler differs, XOR 510.5550 um2
    mask-layers: PASS, 13 layers differ, all metal or via (Metal1.drawing,
      Metal2.drawing, Metal2.filler, Via1.drawing, Via2.drawing,
      Metal3.drawing, Metal3.filler, Via3.drawing, Metal4.drawing,
      Metal4.filler, Via4.drawing, Metal5.drawing, Metal5.filler)

Activ and GatPoly fill are release 1.2's, copied by the fill step, and no
TopMetal layer, cut to the devices or front-end layer differs. Metal1
differs by 2.7 um2 where the router reached the pins of the spare gates.

6 New Paths
===========

``make report-patch-paths`` timed every path through the eleven new nets
with sign-off's parasitics of each corner, in each mode (one OpenSTA session
a corner and mode; like ``scripts/setup_paths.tcl`` it reads cell delays a
few per cent longer than sign-off). The worst path of each is given below.

================= ====== ================================= =================================
Corner            Mode   Setup (worst, through)            Hold (worst, through)
================= ====== ================================= =================================
slow_1p08V_125C   func   +3.661 ns, word1_next             +1.065 ns, word7_next
slow_1p08V_125C   shift  +43.916 ns, word1_next            +1.065 ns, word7_next
typ_1p20V_25C     func   +5.522 ns, word1_next             +0.603 ns, word7_next
typ_1p20V_25C     shift  +45.777 ns, word1_next            +0.603 ns, word7_next
fast_1p32V_m40C   func   +6.555 ns, word1_next             +0.350 ns, word7_next
fast_1p32V_m40C   shift  +46.810 ns, word1_next            +0.350 ns, word7_next
================= ====== ================================= =================================

The worst setup path runs from ``read_addr[6]`` through the decode into
``read_word[1]``, and the worst hold path from the queue's valid flop
``aged[89]`` through the bit-7 mux into ``read_word[7]``. Both keep
several times the release's margins (+0.40 ns setup, +0.10 ns hold), and
sign-off's worst paths are those of release 1.2.

7 Not Done
==========

- Nets beside the changed ones were rerouted by the detailed router
  (section 3).
- The new checks' failing cases ran on release 1.2's layout and on copies
  of it: ``make check-mask-layers-bad`` (a cell moved 1.44 um and a
  seal-ring Activ shape grown), ``make check-cells-bad``, ``make
  base-check-bad``, and the revision-2 bench on release 1.2's RTL (``make
  rev2-bench-rev1``, all seven cases fail on ``STATUS`` bit 7 or
  ``CHIP_ID``).
- Mutants in the new logic: sign-off's draw of 50 mutants placed none in
  it. Eleven hand-made mutants of ``cfg_regs`` and ``trig_queue`` (bit 7
  stuck, taken from entry 6, one cycle late or early, sticky, moved to bit
  8, wrong ``CHIP_ID``) were each caught by the revision-2 bench; they ran
  outside the repository and are not kept.

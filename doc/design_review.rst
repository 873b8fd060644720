=========================
Kivu-TDC Design Review
=========================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Rows R1 to R12 come from the review of the plan and rows S1 to S6
from a second review of the revised plan. Row A1 records a change of the
architecture made at first synthesis. Every fix is part of the
Kivu-TDC Specification. Bench runs are named test=NAME, and flow runs by the
stage that measures them. Later reviews have sections of their own, with rows
T1 to T14 for the plan changes (section 3), P1 to P4 for the power and area
recovery plan (section 6) and E1 to E7 for the revision-2 plan (section 7).

The failing cases, their fixes and the runs that cover them are listed below.

==== ========================================== ========= ========================================== ======================
ID   Failing case                               Severity  Fix                                        Covered by
==== ========================================== ========= ========================================== ======================
R1   A trigger at offset 1,500 and width 100    Serious   Eligibility at the later of arrival and T  test=maxwindow
     was late on arrival, and offsets near                - offset + width + G, offset capped at
     2,047 lay beyond the walk's reach of 1,638           1,023 and width at 255, lateness taken
     entries at full rate                                 from the trigger's age
R2   Two triggers 25 ns apart at offset 1,000   Serious   Each trigger records the write pointer     test=burst
     made the second one late, although its               when it becomes eligible, and its walk
     hits were still stored                               starts there
R3   With ``ro_ready`` low for 40 us a 13-bit   Serious   Saturating age counter in each queue entry test=stall
     age wrapped, and the trigger was searched            and a late flag beyond 2,048 cycles
     69.6 us late against newer hits with no
     flag
R4   ``ro_rst_n`` in mid-event restarted the    Serious   Either reset clears the trigger and        test=reset_ro, test=reset_both
     stream with hits and no header, and                  readout path from end to end, the half-
     ``core_rst_n`` after an upper half left a            word phase included
     stale lower half
R5   An SPI frame completed during core reset   Serious   The core loads its reference from the      test=reset_core
     was applied two cycles after release                 synchronized toggle at release without
                                                          raising a request
R6   A 100 um search channel between two 40 um  Serious   Channel of about 200 um with 120 um of     placement
     halos left 20 um of rows for the read                rows, and 0.8 ns of wire over the 760 um
     registers, compares and hold padding                 loop in the budget
R7   The SRAM read budget had no clock terms,   Moderate  Each macro clock pin shares a leaf with    route (own skew
     and a separate macro tree with 0.6 ns of             its read registers, with at most 0.15 ns   script), signoff
     skew left about 0.1 ns                               of skew
R8   A long readout stall let the lap guard end Moderate  TRL_TRUNC on a lap-guard stop or at the    test=stall
     a walk with a normal trailer although hits           hit limit
     were lost
R9   A row with three or four matches exceeded  Moderate  The search holds its row address and read  test=dense, placement
     the two FIFO writes per cycle, and the               registers inside the one-cycle loop
     loop had no hold
R10  MBIST read only through port A, so a stuck Moderate  Hit-buffer banks written through port A    test=mbist, and
     bit in a hit-buffer bank's port B passed             and read through port B, FIFO port B left  ``make check-mbist``
                                                          to the readout tests                       with a port-B fault on
                                                                                                     the final netlist
R11  MBIST in mid-traffic broke the macro's     Moderate  MBIST only with acquisition disabled,      test=mbist
     rule on access around a BIST-enable                  writer and search stopped first, written
     change, and pattern words read back as               count cleared at the end
     channel-0 hits
R12  SRAM hold was understated, 10 pF exceeded  Minor     Hold figures from the tables, 16 mA output placement, signoff
     the pad pin's capacitance limit, the 4 mA            pads treated as macro pins, die height of
     pad left 0.3 ns, and the 2,480 um die left           at least 2,560 um
     no room for I/O fillers
S1   MBIST could overwrite events still waiting Serious   MBIST waits until the trigger queue,       test=mbist
     in the readout FIFO                                  search and readout FIFO are empty
                                                          (STATUS.MBIST_WAIT) and drops triggers
                                                          until it ends
S2   A walk held by the readout for 8,192       Serious   Each queued trigger counts writes since    test=stall
     cycles could ship hits from a later coarse           its recorded pointer, saturating at 2,048
     period, because the write pointer and the            until its walk ends, and the lap guard
     coarse count had wrapped                             uses the count
S3   A FIFO write pointer stepping by two       Serious   One Gray write pointer per macro, each     test=dense,
     changed two Gray bits at once                        stepping by at most one, and a read side   test=workload, signoff
                                                          that alternates macros
S4   An asynchronous ``ro_rst_n`` clear in the  Moderate  ``ro_rst_n`` is synchronized into the core test=reset_ro, signoff
     core domain could change SRAM port-B                 domain and used there as a synchronous
     inputs inside their setup or hold window             clear
S5   Changing the window while triggers were    Moderate  Offset and width are stored with each      test=burst
     queued lost hits                                     trigger on arrival
S6   Scan capture was never timed               Moderate  Shift-mode constraints leave ``scan_en``   signoff
                                                          free and keep all domains on the one test
                                                          clock with no asynchronous exceptions, so
                                                          the 20 MHz analysis covers shift and
                                                          capture
A1   With a derandomizer depth of 4 or more,    Serious   G raised from the planned 128 to 184 with  ``hit_buffer``
     UNPAIRED hits queued ahead of a hit                  depth 6. G follows the depth as            assertion on every
     delayed its write beyond G = 128, and a              33 + 24 x DERAND_DEPTH + 7                 hit in every bench
     search whose window held it could miss it                                                       run, test=maxwindow
==== ========================================== ========= ========================================== ======================

3 Review of the Plan Changes
============================

The changes made after the second review (G following the depth, MBIST
waiting for empty paths, per-trigger write counts, one Gray pointer per FIFO
macro, the synchronized ``ro_rst_n``, window stored with each trigger, and
``scan_en`` free in shift mode) were reviewed once more against the
requirements and the specification alone, by working the cases listed in each
row. Rows T1 to T14 hold its findings. The two serious ones each got a
directed bench run, named in the last column, and so did T7 and T13, in a
bench of their own (``tb/review_extra_tb.sv``). Sixteen further cases came out
correct, among them a full-lap walk, two FIFO words in one cycle, each reset
alone and both in each cycle of a transfer, and shift mode with ``scan_en``
free.

The findings are listed below.

==== ========================================== ========= ========================================== ======================
ID   Case                                       Severity  Fix or state                               Covered by
==== ========================================== ========= ========================================== ======================
T1   L counts D turns only if a pending lead    Serious   Both hold in the RTL (``chan_pair`` keeps  test=derand_bound
     takes no turn of its own and a full                  the lead in its state, ``chan_derand``     (passes; every stored
     derandomizer drops a push that meets a               drops the push); section 3.3 now states    hit found at lead + G
     pop                                                  them                                       + 1, no assertion)
T2   Latency without contention is 7 cycles in  Minor     Closed: ``chan_pair`` has no hit register, ``hit_buffer``
     section 3.1 and 6 in section 13                      so the path has six stages and the write   assertion in every
                                                          time is k + 6. Both sections count from    bench run
                                                          the trailing edge's coarse count to the
                                                          write time (Specification 3.1, 13)
T3   G written as 184 in the search rules and   Minor     Closed: the search rules use G, which      --
     the interface, though it follows D                   follows D as 33 + 24 x D + 7, and the
                                                          interface gives 184 as the guard at a
                                                          depth of 6 (Specification 4.3, Ports,
                                                          Registers and Formats 5.3)
T4   D chosen for size also costs search        Minor     Noted; the cost (largest complete-burst    --
     margin                                               offset 546 to 498 cycles) is not tested
T5   ``ACQ_EN`` set during a memory test: the   Serious   Fixed in the RTL under the freeze: no      test=mbist_acq
     channels recorded edges while the writer             edge is recorded while the test runs       (failed before the fix
     was stopped, and their hits were written             (``tdc_core``); sections 8 and 9 state it  with 3,800 cycles
     3,800 cycles after their trailing edges                                                         against 151)
T6   A pending test request cannot be           Minor     Closed: a request leaves its wait only on  test=reset_core
     withdrawn, and two races are unstated                an empty path or at a core reset, triggers (request cleared),
                                                          that arrive after it is registered are     test=mbist_ro_reset
                                                          dropped, and ``ro_rst_n`` while it waits   (ro_rst_n while
                                                          empties the path (Specification 8, Ports,  waiting)
                                                          Registers and Formats 9)
T7   ``ro_rst_n`` during a test may clear read  Minor     Closed: ``ro_rst_n`` clears no register    test=mbist_ro_reset
     registers that the test uses                         that the test reads, so the test runs on   (passes; fails with
                                                          with its result, and the trigger path      +pulse=core, which
                                                          restarts at event 0 (Specification 8,      puts a core reset in
                                                          Ports, Registers and Formats 9)            place of each readout
                                                                                                     reset)
T8   A cleared readout pointer is seen by the   Minor     Closed: the cleared pointer can be seen    test=reset_ro
     core for one cycle before its clear                  one cycle early, and the synchronous clear
                                                          then resets the search, the pointers and
                                                          both flags before any word is read
                                                          (Specification 6.1)
T9   The interface counts overwrites from the   Minor     Closed: both documents count overwrites    --
     search start, the specification from                 from eligibility (Ports, Registers and
     eligibility                                          Formats 5.3)
T10  The written count used by a walk is not    Minor     Closed: a walk may read the entries        test=mbist (mutant 10
     defined per trigger                                  written before its recorded pointer since  kill exercises it)
                                                          reset or the end of a test, counted as the
                                                          written count less the trigger's own
                                                          writes (Specification 4.3)
T11  Age saturation value and the observable    Minor     Closed: the age is 1 in the cycle after T  test=stall
     late boundary are not given                          and stops at 4,095, and a search that
                                                          starts at T + 2,049 or later is late
                                                          (Specification 4.3, Ports, Registers and
                                                          Formats 5.3)
T12  Same-cycle window writes, two-frame window Minor     Closed: a trigger takes the window         --
     changes and HIT_LIMIT changes in a walk              registers of its arrival cycle and can get
                                                          a mixed window between two frames, and an
                                                          event takes ``HIT_LIMIT`` when its search
                                                          starts (Specification 4.3, Ports,
                                                          Registers and Formats 10)
T13  Queue margin leaves out the wait behind a  Minor     Closed: the wait in the queue includes the test=queue_windows
     trigger with another window                          rest of the head's wait for eligibility,   (passes; fails with
                                                          and rows of matches lengthen the walk      +offset=1023, which
                                                          (Specification 4.4)                        puts the first pair's
                                                                                                     second trigger beyond
                                                                                                     its margin)
T14  Gray-bus skew, functional case settings    Minor     Closed: one core period bounds every       signoff crossings and
     and shift-mode port budgets are unstated             crossing, and the case settings of both    sdc (run 19)
                                                          modes and the shift-mode port budgets are
                                                          given (Specification 13)
==== ========================================== ========= ========================================== ======================

4 Surviving Mutants
===================

Sign-off's mutant draw left four survivors of 30 on the bench of run 15. The
bench now answers three of them, and the fourth is equivalent to the design.
The draw depends only on the RTL text, so the same mutants came back.

=== ============================================ ====================================================
No. Mutant                                       Answer
=== ============================================ ====================================================
10  ``trig_queue``: the eligible bit of slot 7   test=mbist: a second test ends just before coarse
    stuck at 0 in its write-count update         count 0 with eight triggers over it; the eighth
                                                 event then carried a pattern word
18  ``cfg_regs``: ``pending`` never reset        Every run: the first SPI frame after a core reset
                                                 must read zero (test=reset_core failed six times)
27  ``win_search``: bit 9 of one bank's word     test=pulses: congested channels write hits about
    inverted in the floor distance               150 cycles late, just above the window floor
29  ``chan_derand``: channel 0 entry 5 value     Equivalent: an entry is read only once written, and
    never reset                                  the pair ignores it unless valid. A proof on
                                                 ``chan_unit`` (sby, abc pdr, all inputs free)
                                                 found the outputs equal; sign-off's own proof on
                                                 the chip did not finish in its time
=== ============================================ ====================================================

With these tests the draw reads 29 of 30 and the control draw 20 of 20, and
coverage 100% of lines and 99.7% of branches (``signoff run --only
lock,design,bench,mutants,coverage`` on the bench before the review cases
were added).

5 Runs That Cover the Findings
==============================

The port-B fault run of R10 is ``make check-mbist``. On the final netlists of
runs 18 and 19 it found a stuck bit in word 300 of hb_bank2 (MBIST_RESULT 0x04), a
stuck bit in port-A word 200 of rf_bank1 (0x20), and passed with no fault.
S6's capture timing is judged in the shift mode of sign-off. Run 10 showed 25
shift-mode hold misses on synchronizer first stages, which the functional
repair could not see. The flow now repairs shift-mode hold after each
functional repair and in every round of its ECO stage
(``flow/shift_hold.tcl``), with delay cells on port paths, and sign-off of
runs 18 and 19 reads shift hold at +0.109 ns. R7's macro clock pins are balanced
against their read registers by ``flow/clock_balance.tcl``. On runs 18 and 19
``make check-clock-tree`` reads at most 0.085 ns between a hit-buffer clock
pin and its read registers at the slow corner. The readout-FIFO banks are not
covered by that check.



6 Review of the Power and Area Recovery Plan
============================================

One review pass read the recovery plan for release 1.2 and found the four
cases listed below.

==== ========================================== ========= ========================================== ======================
ID   Case                                       Severity  Fix                                        Covered by
==== ========================================== ========= ========================================== ======================
P1   The search loop (``rd_data`` to            Serious   Setup target of at least +0.40 ns. Each    The run 21 record
     ``hit_count``, +0.280 ns in run 19) is               tree change reports the search loop and    (tree changes at
     launched by registers behind the four                the gating checks at the four read gates   global route) and the
     hit-buffer read clock gates, whose enable            at global route, against run 19's figures  setup slack of the
     comes from the same loop. Leaf resizing              at the same stage                          release 1.2 sign-off
     moves the gate-to-register clock stage by
     0.1 ns or more, and tree changes judged
     without setup could give away that margin
P2   The readout-FIFO read ports' B_CLK stood   Serious   Each FIFO bank's read registers under one  ``make check-clock-tree``,
     0.157 ns from their read registers in run            leaf parent with its B_CLK. The own        extended to the FIFO
     05 (limit 0.15 ns), and only the core tree           clock-tree check covers the read ports.    read ports, and its
     was to change. A write-port clock pin has            Write ports are judged by sign-off's setup failing case
     no read budget behind the 0.15 ns                    and hold at the macro pins
P3   Smaller repeater inputs at the end of      Moderate  Repeaters sized to the wire that they      Global-route antenna
     longer runs raise antenna ratios (400 um             drive, and antenna repairs on clock nets   count in the run 21
     into a buf_4 input is near 250 against               reported for each tree change              record, sign-off
     200). Run 20 failed sign-off on one                                                             antenna and the
     antenna violation                                                                               stricter deck
                                                                                                     (``make check-antenna``)
                                                                                                     at release 1.2
P4   A repeater spacing of 200 um raised skew   Moderate  Spacing judged on skew and macro-pin skew  ``make check-clock-tree``
     by 0.104 ns and the worst SRAM clock pin             as well. Skew at most 0.52 ns, insertion   at every corner, and
     to 0.206 ns (run 05), and a skew target of           at most 3.0 ns, macro clock pins at most   sign-off hold at
     0.55 ns would let margin go                          0.15 ns and hold at the fast corner at     release 1.2
                                                          least +0.10 ns in each mode
==== ========================================== ========= ========================================== ======================

Run 21 covered P1 and P3 at the tree stage and at global route for every
tree change (its record, sections 2 to 4: search loop, read-gate gating
checks, antenna diodes on clock nets) and ran the extended clock check's
failing case for P2. Release 1.2 (run 22, ``make signoff`` of commit
0b54bb0) covers all four on the released layout: P1 with sign-off's setup
of +0.452 ns on the search loop (the ECO now reads each corner's
capacitance as sign-off does, run 22 record, sections 1 to 3); P2 and P4
with ``make check-clock-tree`` at every corner (skew 0.402 ns, insertion 2.844 ns, read clock pins at most 0.125 ns, all at slow) and sign-off's hold at
the fast corner (+0.121 ns func, +0.112 ns shift); P3 with sign-off's
antenna check (passed) and the stricter deck (``make check-antenna``: two
gates reported, both at or under a ratio of 220).

7 Review of the Revision-2 Plan
===============================

Revision 2 of the part adds ``STATUS.QUEUE_FULL`` and a new ``CHIP_ID``
(Kivu-TDC Specification, section 14). It is made in the metal layers alone on
the layout of release 1.2, with gates of the spare-cell clusters. One review
pass read the plan for this change and found the seven cases listed below.

==== ========================================== ========= ========================================== ======================
ID   Case                                       Severity  Fix                                        Covered by
==== ========================================== ========= ========================================== ======================
E1   The own cell check counts a spare cluster  Serious   A cluster counts while its unused gates    ``make check-cells`` on
     only if every input of every gate in it is           stay tied. The check names the gates that  the revision-2 layout
     on a tie net of its own, so one used gate            the patch uses and reports the free gates  (reach at most 200 um,
     puts the cluster on the untied list and              of each cluster. Reach is measured to      free gates per cluster)
     fails spare_tie. A cluster that does not             clusters that keep a free gate, and the    and its failing case
     count also leaves the reach figure, which            patch takes gates from several clusters so
     then rises from 145.5 um to about 200 um             that none is emptied
     without one interior cluster and 226 um
     without two neighbours (grid pitch about
     213 x 200 um)
E2   The merged-GDS step places Activ and       Serious   The revision-2 GDS takes the Activ and     ``make check-mask-layers``
     GatPoly fill outside every instance                  GatPoly fill of release 1.2 as they are    (layer-by-layer XOR of the
     outline of the top cell, and routing vias            and makes only the metal fill again,       two merged GDS) and its
     are instances there. A via that the                  behind an option that is off for the base  failing case
     reroute adds or moves in a macro halo or             build
     the ring gap therefore changes the Activ
     (1/22) and GatPoly (5/22) fill, which are
     front-end masks
E3   Adding ``(read_addr == 5) & queue_full``   Serious   The patch is three next-state functions of Sign-off equiv against the
     straight to the next state of                        ``read_word``, with full 7-bit decodes A5  resynthesized revision-2
     ``read_word[7]`` sets the bit in any cycle           and A7 of ``read_addr``. The next state D7 RTL, and the revision-2
     with the queue full, not only when                   of bit 7 becomes D7 or (respond and A5 and bench cases on the final
     ``respond`` loads the word, so the word              queue_full), D1 becomes D1 or (respond and netlist (sign-off gatesim)
     changes inside the next frame and equiv              A7), and D0 becomes D0 and not (respond
     fails. ``CHIP_ID`` has no constant net to            and A7). Gates and clusters are counted
     swap, since synthesis folds it into the              from these
     logic of bits 0 and 1
E4   The memory-test bench fails every run when Serious   The memory-test bench and the model take   ``make check-mbist`` on
     ``CHIP_ID`` is not 0x4B5401, and the                 0x4B5402. The top-level bench is unchanged the final netlist, and
     top-level bench compares ``CHIP_ID`` with                                                       sign-off lock, bench,
     the reference model's constant, so                                                              gatesim and mutants
     ``make check-mbist`` and the bench, gate
     simulation and mutants would fail on
     revision 2
E5   The plan sampled QUEUE_FULL in the cycle   Moderate  Every STATUS bit is defined at the cycle   The revision-2 bench cases
     in which the read is applied. The RTL                that loads the read word, in the           with a trigger entering
     loads the read word one cycle later, in              shared-resource table of Kivu-TDC Ports,   and one leaving at the
     the respond cycle, so a trigger entering             Registers and Formats (section 10)         read
     or leaving in the apply cycle reads the
     other way
E6   The eighth valid flip-flop of the queue    Moderate  The sink count of every tapped net is      Sign-off's electrical
     selects the next state of two 90-bit                 reported. Where it is 8, one existing sink check, and the list of
     entries, so its net is a repair tree whose           moves with the new one behind a spare      tapped nets in the release
     nets carry 8 sinks, the kit's fanout                 buf_4                                      1.3 run record
     limit. ``respond`` and ``read_addr`` are
     trees of the same kind. A tap on an 8-sink
     net fails sign-off's electrical check
E7   The flow's ECO stage is not metal-only.    Moderate  The change stage repairs antennas with     Sign-off's [frozen] check
     Its antenna repair places diodes, it                 jumpers only, removes and moves nothing,   with no cell added,
     removes decap to make room for them, and             clears dont_touch only on the spares that  removed, resized or moved,
     it runs detailed and filler placement. On            it uses, and sets the routing layers of    and sign-off's antenna
     the final database the spares and their              the base build                             check and the stricter
     tie nets are dont_touch and no routing                                                          deck
     layers are set                                                                                  (``make check-antenna``)
==== ========================================== ========= ========================================== ======================

Release 1.3 (run 23, ``make signoff`` of commit 9f79f0c) covers all seven on
the released layout. E1: ``make check-cells`` passed with 11 gates used, every
cluster keeping four or more free gates and a reach of 145.5 um, and its
failing case failed on all five targets. E2: ``make check-mask-layers``
found 13 metal, via and metal-fill layers changed and no other, and its
failing case (a cell moved) failed and named the cell. E3 and E4: sign-off's
``equiv``, ``gatesim`` (the seven revision-2 cases on the final netlist
among its runs), ``bench``, ``mutants`` and ``lock`` passed, and ``make
check-mbist`` read 0x4B5402 and reported both faults. E5: the bench cases
edge_enter and edge_leave pass on the revision-2 RTL and fail on release
1.2's. E6: no tapped net had eight sinks before the patch, two reached eight
after it, and sign-off's electrical check passed (run 23 record, section
2). E7: sign-off's ``frozen`` check passed with no cell added, removed,
resized or moved, sign-off's antenna check passed and the stricter deck
reported two gates at or under a ratio of 220, so no jumper or diode was
needed.

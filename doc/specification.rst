======================
Kivu-TDC Specification
======================

1 Design
========

Kivu-TDC measures the edges of 24 drift-tube channels and reads out the hits
that match a trigger. It is built in IHP SG13G2 and runs its core at 117.6 MHz
(8.5 ns). An analog interpolator, which is a black box in this design, reports
an edge flag, a polarity bit and a 3-bit fine code for every channel in every
core cycle. Each edge is stamped with a 13-bit coarse count, leading and
trailing edges are paired into 32-bit hits, and the 24 channels are merged into
a circular hit buffer. On each trigger a window search walks the buffer
backward and passes the matching hits, framed by a header and a trailer,
through a readout FIFO to a 16-bit valid/ready port on the 40 MHz readout
clock. Configuration is over SPI.

The chip is one flat level, ``kivu_tdc``, which holds the pad ring, the
interpolator (``u_interp``) and the core (``u_core``). It has 35,430 placed
cells, six SRAM macros and the interpolator block. The behaviour at the
ports and registers is defined in Kivu-TDC Ports, Registers and Formats. This
document derives the sizes, margins and budgets behind it.

The units are listed below in the order of the data flow.

============================ ========= =======================================================
Unit                         Instances Function
============================ ========= =======================================================
``tdc_interp``               1         Interpolator black box, outputs valid 3.0 ns after
                                       ``core_clk`` and held for at least 1.0 ns
``chan_capture``             24        Registers the interpolator outputs and stamps each edge
``chan_derand``              24        Edge FIFO of ``DERAND_DEPTH`` entries of 17 bits
``chan_pair``                24        Joins leading and trailing edges into hits
``merge_group``              4         Round robin over six channels, one registered winner
``merge_top``                1         Round robin over the four groups, one hit per cycle
``hit_buffer``               1         Four interleaved banks of 512 hits, write pointer,
                                       written count and time markers
``trig_rx``, ``trig_cdc``    1 each    Trigger sampling and event number on ``ro_clk``,
                                       8-entry Gray-pointer FIFO into the core domain
``trig_queue``               1         Eight queued triggers with their window and pointers
``win_search``               1         Backward walk, four entries per cycle
``ro_fifo``, ``ro_port``     1 each    1,024-word dual-clock FIFO and 16-bit output port
``spi_slave``, ``cfg_regs``  1 each    SPI mode 0 frames and the register map
``mbist``                    1         March C- on the six macros
============================ ========= =======================================================

Every cell that is not inferred sits in a wrapper: ``sram_2p_512x32``,
``clock_gate``, ``sync_2ff``, ``reset_sync``, ``clock_mux`` and
``scan_out_mux``.

2 Time Base and Hit Word
========================

2.1 Time base
-------------

The interpolator divides the 8.5 ns core cycle into eight fine bins of
1.0625 ns. The coarse count has 13 bits, so the 16-bit time (coarse count in
bits 15:3, fine bin in bits 2:0) wraps every 8,192 x 8.5 ns = 69.6 us. The
alignment of the count with the release of ``core_rst_n`` is given in Kivu-TDC
Ports, Registers and Formats, section 3.1.

Times are compared in 16-bit modular arithmetic. A difference is read
correctly while its magnitude stays below 2^15 fine bins, which is 4,096 coarse
cycles or 34.8 us. Section 4.2 shows that the search never compares times more
than 1,393 cycles apart.

2.2 Hit word
------------

The hit word is laid out in Kivu-TDC Ports, Registers and Formats, section 4.2.
Channel (5 bits), three flags, width (8 bits) and leading time (16 bits) fill
one 32-bit macro word. The leading time is placed in bits 15:0 because those
are the only bits that the search compares. Their pins lie between each bank's
address pins and the centre line of the buffer array (section 11), so the
compare logic sits between the read data that it uses and the address that it
drives.

3 Hit Path
==========

3.1 Pipeline and latency
------------------------

The hit path is a chain of registers with no stall except at the merge. The
stages for a trailing edge in core cycle k are listed below. Rk is the rising
edge that starts cycle k. ``chan_pair`` has no register of its own in this
chain: it offers the hit from the derandomizer entry in the same cycle
(section 3.3).

===== ========================================== ============ =================
Stage Register                                   Loads at     Unit
===== ========================================== ============ =================
1     Interpolator output (inside the black box) R(k+1)       ``tdc_interp``
2     Capture register, no logic in front        R(k+2)       ``chan_capture``
3     Stamped edge, time corrected               R(k+3)       ``chan_capture``
4     Derandomizer entry                         R(k+4)       ``chan_derand``
5     Group winner                               R(k+5)       ``merge_group``
6     Merge output, presented to port A          R(k+6)       ``merge_top``
===== ========================================== ============ =================

The write time of a hit is the coarse count of the cycle in which
``hit_buffer`` presents it to port A, and the bank stores it at the end of that
cycle, at R(k+7). Without contention the write time is therefore k + 6, six
cycles after the trailing edge. The latency budgets of section 13 count the
same way, from the coarse count of the trailing edge to the write time. The
requirement allows 9 cycles, which leaves three cycles for registers on the
merge route to the hit buffer should placement need them. Each such register
adds one cycle to L in section 3.3.

The stamp in stage 3 subtracts the delay of stages 1 and 2 from the coarse
count, so the time follows the definition in Kivu-TDC Ports, Registers and
Formats, section 3.1. ``chan_pair`` judges saturation against a time base
that lags the coarse count by the depth of stages 1 to 4, so that every edge
not yet in the derandomizer is later than it.

3.2 Merge throughput and fairness
---------------------------------

``merge_top`` writes at most one hit per core cycle. Each ``merge_group``
holds one registered winner and reloads it in the cycle in which
``merge_top`` takes it. ``merge_top`` grants the four groups in turn and skips
a group with no winner, so a waiting group is granted within 4 cycles. Each
group takes its six channels in turn, so a waiting channel is taken after at
most five other hits of its group, each of which leaves within 4 cycles.

Between two grants of one waiting channel there are therefore at most 24
cycles. With all channels busy the merge is periodic and each channel gets
exactly one cycle in 24. The sustained rate per channel is
117.6 MHz / 24 = 4.90 Mhits/s, and a channel alone can be served in every
cycle. The sustained workload measures the lowest channel's rate as
``channel_khits_per_s`` against a limit of 4,900. It measured 4,901 in
test=workload.

3.3 Derandomizer depth and the write-time bound
-----------------------------------------------

``DERAND_DEPTH`` (D below) is 6 entries. Each entry adds 24 x 17 = 408 flops
behind clock gates, which makes the depth the largest single lever on area.
The depth was set at first synthesis, within the accepted range of 3 to 6, as
the one whose cell count comes nearest the planned 31,000 placed cells. The
cell counts of that run (run 01), pads and macros included, are given
below with the bounds L and G that each depth implies.

===== ========== ======== ========
Depth Cells      L        G
===== ========== ======== ========
3     22,595     79       112
4     24,565     103      136
5     25,011     127      160
6     26,736     151      184
===== ========== ======== ========

Rule 2 of the search (section 4.3) needs a bound G on the time from a hit's
leading edge to its write. G is the sum of two parts.

W is the longest time from the leading coarse count until the hit is complete
in ``chan_pair``. A trailing edge within 255 bins of a lead in fine bin 7
arrives at most 262 bins, or 32 cycles, after the start of the lead's cycle.
A lead without a trailing edge saturates once the pair's time base, which
counts whole cycles, passes the lead by more than 255 bins. For a lead at
8c + 7 that happens at 8c + 264, so W = 33 cycles.

L is the longest time from a trailing edge to the write of its hit with full
derandomizers and all channels busy. A full derandomizer can hold D - 1
entries of the channel ahead of the trailing edge, and each of them can become
a hit of its own. This happens with a run of leading edges, which gives
UNPAIRED hits of one edge each. An UNPAIRED hit follows a pulse shorter than
one core cycle, whose trailing edge the interpolator does not report, or a
trailing edge dropped by a full derandomizer, which also sets EDGE_LOST on
that UNPAIRED hit.

The count rests on two points of the structure. ``chan_pair`` holds a
pending lead in its own state, with no hit register of its own, so the lead
takes no turn of its own ahead of the derandomizer's entries. ``chan_derand``
drops a push while it is full, even when it pops in the same cycle.

The channel's previous turn at the merge can come 2 cycles after the trailing
edge. After it, each of the D - 1 hits ahead and then the new hit waits for
one turn, which comes at most 24 cycles after the one before (section 3.2).
The new hit then waits up to 4 cycles in the group register and takes 1 cycle
to be written. The bound is

    L = 2 + 24 x D + 4 + 1 = 24 x D + 7

For D = 6, L = 151 cycles and G = W + L = 33 + 151 = 184 cycles. The bound is
tight and leaves G no margin. ``tdc_core`` derives G from the depth by the
same sum (33 + 24 x D + 7) and passes it to ``trig_queue`` and
``win_search``, so a change of depth moves the search guard with it.

``hit_buffer`` asserts the bound in simulation on every written hit. A hit
with a trailing edge (neither WIDTH_SAT nor UNPAIRED) must be written within L
cycles of its trailing edge, with no exclusion. A hit written without
contention must be written within 9 cycles.

4 Hit Buffer and Window Search
==============================

4.1 Hit buffer
--------------

The buffer holds 2,048 hits in four banks (``hb_bank0`` to ``hb_bank3``). Hit n
is written to bank n mod 4, row n / 4, so one row of the four banks holds four
consecutive hits and the search reads a row per cycle. At the full rate of one
hit per cycle the buffer spans 2,048 x 8.5 ns = 17.4 us. ``hit_buffer`` keeps
the write pointer (11 bits) and the count of words written since reset or since
the end of a memory test, which saturates at 2,048.

When no hit has been written for 1,024 cycles, the buffer writes a time marker
(channel 31, coarse count in the leading time, all other fields zero). Two
consecutive entries are then never more than 1,025 cycles apart in write time.
Markers are never read out.

4.2 Window and trigger latency
------------------------------

A trigger at coarse time T selects the hits whose leading coarse time lies in
[T - offset, T - offset + width). The offset has 10 bits (0 to 1,023 cycles)
and the width 8 bits (0 to 255 cycles). The longest trigger latency is
1,023 x 8.5 ns = 8.7 us. A trigger becomes eligible at most width + G - offset
cycles after its arrival (rule 3 of section 4.3), which at offset 0 and the
largest width is 255 + 184 = 439 cycles (3.7 us).

The times that the search compares stay close to the window's start
T - offset. The newest entry that a walk reads was written before the trigger
became eligible, so its leading time is at most max(offset, width + G) cycles,
and so at most 1,023 cycles, after the window's start. The walk stops at the
first entry whose leading time is more than G before the window's start. That
entry was written at most 1,025 cycles before the next newer one (section 4.1), which was
written no earlier than G before the window's start, and its own leading time
is at most G before its write. It therefore lies at most 2G + 1,025 = 1,393
cycles before the window's start. Both figures are well inside the 4,096
cycles of section 2.1.

4.3 Search rules
----------------

The search follows the rules below. G is the write-time bound of section 3.3,
33 + 24 x D + 7 cycles, which is 184 cycles at the chip's depth of 6.
``tdc_core`` passes the same G to ``trig_queue`` and ``win_search``, so every
rule below moves with the depth.

1. The offset and width in force when a trigger enters the core domain are
   stored with it in ``trig_queue`` and apply to it, whatever is written to
   the window registers later.
2. The write time of every hit exceeds its leading coarse time by at most G
   (section 3.3).
3. A trigger becomes eligible at the later of its arrival and
   T - offset + width + G, so every in-window hit is stored by then. The queue
   decides this from the trigger's age, which counts cycles from its arrival,
   so no modular comparison is needed. At that moment the queue records the
   write pointer, and the walk starts there. Entries written later are newer
   than the window by rule 2.
4. From eligibility until its walk ends, each queued trigger counts the words
   written since its recorded pointer, saturating at 2,048. The walk stops at
   the first of these entries:

   - a hit older than T - offset - G, because every older entry lies before
     the window;
   - an entry whose slot the writer has reused, or may reuse at the edge that
     reads it, judged from that count plus the entries already walked (lap
     guard);
   - an entry not written since reset or since the end of a memory test;
   - a match beyond ``HIT_LIMIT``.

   The last two limits are set per trigger. The entries that a walk may read
   are those written before its recorded pointer since reset or since the end
   of a memory test. The search counts them as the buffer's written count, at
   the cycle of the read, less the trigger's own count of writes since its
   pointer, and one entry less once the written count has saturated. The
   hit limit is the value of ``HIT_LIMIT`` when the search of the event
   starts. It is not stored with the trigger.

   A lap-guard stop or the hit limit sets TRL_TRUNC. Because the count
   saturates, a walk held by the readout for any length of time stops at the
   lap guard and never reads hits from a later pass of the writer.
5. Time markers (section 4.1) keep the time differences of section 4.2 in
   range and are never read out.
6. Entries at or after the recorded pointer are masked, so a word written in
   the same cycle as its read is never used.
7. A trigger whose age exceeds 2,048 cycles when its search starts gives an
   empty event with HDR_LATE and TRL_LATE set. The age is 1 in the cycle after
   the trigger's arrival at coarse count T, so a late search starts at
   T + 2,049 or later. The age counter has 12 bits and stops at 4,095, so a
   long readout stall can never make an old trigger look new.
8. The readout FIFO takes at most two words per cycle, one for each macro.
   When a row holds more matches than there are free write slots, the search
   holds its row address and read registers, and this hold is part of the
   one-cycle loop.

4.4 Walk reach and margin
-------------------------

The walk reads four entries per cycle while the writer adds at most one. A
row with more matches than the readout FIFO can take (rule 8) costs more: at
full rate every row of the window holds four matches and takes three cycles,
two to pass its words and one to read the next row again. A walk of D entries
over a window of width w therefore takes D / 4 + w / 2 cycles at full rate.

If q words have been written since the recorded pointer when the walk starts,
the writer reaches the slot of the entry at distance d once the words written
since the pointer reach 2,048 - d. The walk reaches its last entry before the
writer does, and its event is complete, when

    q + 1.25 x D + w / 2 <= 2,048

For a narrow window that starts at once this gives a reach of
0.8 x 2,048 = 1,638 entries. The bound neglects the write latency of the hits
themselves, which ends a walk a few entries early, so it errs on the safe
side.

At full rate one entry is written per cycle, so q is the wait in cycles from
eligibility to the start of the walk. A walk covers the entries from its
recorded pointer back to the first hit older than T - offset - G, which is
D = max(offset + G, width + 2G) entries. The longest walk is
offset + G = 1,023 + 184 = 1,207 entries, which takes 302 cycles for a narrow
window and 430 cycles at width 255. It may be preceded by
2,048 - 1,509 - w / 2 cycles of queueing or readout hold, which is 539 cycles
(4.6 us) for a narrow window and 411 cycles (3.5 us) at width 255, before its
event is truncated.

The allowed wait sets how many walks can wait in the queue at full rate. At
the largest offset a trigger can wait behind one walk of the same window and
still be complete while the width is at most about 237 cycles. Behind two or
more such walks its event ends with TRL_TRUNC. At the reset offset of 200
cycles and width of 50 cycles a walk covers width + 2G = 418 entries
(130 cycles) and the allowed wait is 1,500 cycles, so all eight queued
triggers are served complete. A trigger that waits longer than 2,048 cycles
is answered as late (rule 7).

Walks start in the order of the triggers, and a trigger at the head of the
queue holds the search until it is eligible. A trigger that is eligible on
arrival but queued behind one that is not therefore also waits for the rest
of that trigger's wait for eligibility, which is up to width + G - offset =
439 cycles at offset 0 and width 255. The wait in the queue is thus the
remaining eligibility wait at the head plus the walks ahead, and each
trigger's allowed wait follows from its own window. The table below gives the
case of a trigger queued behind one at offset 0 and width 255, whose walk
covers 623 entries in about 284 cycles. The second trigger arrives 59 cycles
after the first, because a window write lies between them, so it waits
439 - 59 + 284 = 664 cycles.

================================ =================== ============ =============================
Second trigger                   Allowed wait        Wait         Event, test=queue_windows
================================ =================== ============ =============================
Offset 600, width 255            940 cycles          664 cycles   complete
Offset 1,023, width 255          411 cycles          664 cycles   TRL_TRUNC, 254 of 255 hits
================================ =================== ============ =============================

In a burst of eight triggers 25 ns apart at full rate, the last trigger waits
for the seven walks ahead of it, each of D / 4 + w / 2 cycles, while its count
of written words grows by one per cycle. Its own walk stays complete when

    7 x (D / 4 + w / 2) + 1.25 x D + w / 2 <= 2,048

which reduces to 3 x D + 4 x w <= 2,048. For a narrow window offset + G may
reach 682, so the offset is at most 498 cycles. Each cycle of width takes
4 / 3 of a cycle off the offset, which leaves an offset of at most 365 cycles
at width 100. At widths above about 135 cycles no burst of eight is complete
at full rate, because D is at least width + 2G. The limit neglects the 175 ns
over which the triggers arrive and assumes that the readout never holds the
search. Beyond it the later events of a burst can end with TRL_TRUNC, and the
lap guard still keeps every hit that they carry correct.

5 Triggers, Events and Readout
==============================

Trigger acceptance, the window and the search start are defined in Kivu-TDC
Ports, Registers and Formats, sections 5.1 to 5.3, and the header, hit and
trailer words in section 5.4. The readout port is defined in section 6.

``trig_rx`` samples ``trig`` on ``ro_clk`` and counts the 12-bit event number.
``trig_cdc`` carries the event number into the core domain through an 8-entry
FIFO with Gray pointers. Its core side pops every entry as soon as it is
visible, and ``trig_queue`` stamps the trigger with the coarse count on arrival
and stores the window registers with it (rule 1). The queue holds eight
triggers. A trigger that finds it full, or that arrives while a memory test is
pending or running, is dropped, and the next queued trigger carries HDR_LOST.
In revision 2 of the part (section 14) the valid bit of the queue's eighth entry
is read as ``STATUS.QUEUE_FULL``.

``ro_fifo`` holds 1,024 words in two macros, even words in ``rf_bank0`` and odd
words in ``rf_bank1``. The search can write two words in one cycle. Each bank
therefore has its own Gray write pointer, which steps by at most one per
cycle, so that a synchronized pointer never sees two bits change at once. The
read side on ``ro_clk`` alternates between the banks and checks the pointer of
the bank that it reads next. ``ro_fifo`` reports its free space to the search
(rule 8).

``ro_port`` sends each word as two half-words, upper half first, so the port
moves one word per two ``ro_clk`` cycles (20 Mwords/s). This is about one
sixth of the full hit rate, so with wide windows at full rate the FIFO fills
and the search holds. Hits that the writer overwrites during such a hold are
reported by TRL_TRUNC (section 4.4).

6 Resets
========

6.1 Effects
-----------

``core_rst_n`` resets the core domain and ``ro_rst_n`` the readout domain. The
parts that each one clears are tabulated in Kivu-TDC Ports, Registers and
Formats, section 7.1. Either reset clears the trigger and readout path from end
to end (``trig_rx``, ``trig_cdc``, ``trig_queue``, the event in progress in
``win_search``, ``ro_fifo`` and the half-word phase of ``ro_port``), so the
first word after any reset is a header. Only ``core_rst_n`` clears the hit
path, the buffer pointers, the written count, the configuration registers and
the memory test.

The readout domain has one ``reset_sync``, whose input is ``ro_rst_n`` AND
``core_rst_n``. Either pin therefore clears the readout side (``trig_rx``, the
write side of ``trig_cdc``, the read side of ``ro_fifo`` and ``ro_port``)
asynchronously, and ``ro_valid`` falls with either reset. The readout side
drives no macro input except the FIFO read ports, whose words the same reset
discards, so an asynchronous clear there does no harm. The core domain has its
own ``reset_sync`` on ``core_rst_n``. Each synchronizer releases after two
rising edges of its domain's clock.

``ro_rst_n`` reaches the core domain through ``sync_2ff`` and clears the core
side of the path (the read side of ``trig_cdc``, ``trig_queue``, the event in
``win_search`` and the write side of ``ro_fifo``) synchronously (Kivu-TDC Design
Review, section 1, case S4). The clear must be synchronous because the search
drives port B of the hit-buffer banks, whose contents ``ro_rst_n`` keeps, and
the FIFO write side drives port A of the FIFO banks. An asynchronous clear
there could change a macro input inside its setup or hold window.

The FIFO read pointers, which either pin clears asynchronously on the readout
side, reach the core through their own synchronizers. These can resolve one
cycle ahead of the synchronized ``ro_rst_n``, and for that cycle the write
side compares a cleared read pointer with its old write pointers, so its free
count and empty flag can be wrong. The synchronous clear follows in the next
cycle and resets the search, the write pointers and both flags, while the
read side stays in reset. No word is therefore written over one still to be
read, and a waiting memory test can at most leave its wait one cycle early,
which the reset would have allowed anyway.

``core_rst_n`` itself asserts asynchronously, so it can cut a macro access
short. No harm follows, because the written count and the FIFO pointers are
cleared with it and no word stored before the reset is read again. The
hold register and the toggle of the SPI crossing are cleared asynchronously by
``core_rst_n``, so a frame completed during reset is never applied.

While either reset is active, ``ro_valid`` is low and triggers are not
accepted. SPI writes are ignored while ``core_rst_n`` is active. After the
later of the two resets ends, ``trig`` is first accepted at the third
``ro_clk`` rising edge, because the readout-side synchronizer releases after
two.

6.2 Minimum length
------------------

A reset must last until every register that it clears holds its cleared
value, including the synchronized copies of the FIFO pointers on the far side
of each crossing. ``core_rst_n`` clears both domains asynchronously, and every pointer
synchronizer is reset with the domain that holds it, so no step of
``core_rst_n`` waits for a clock. ``ro_rst_n`` clears the core side through a
synchronizer, and its slowest chain is listed below. A synchronizer takes up
to three periods of its clock, one for the asynchronous arrival and two for
its stages.

========================================== ======================
Step                                       ``ro_rst_n``
========================================== ======================
Reset reaches the core domain              3 x 8.5 ns = 25.5 ns
Cleared pointers reach the synchronizers   3 x 25 ns = 75 ns
on the readout side
Total                                      100.5 ns
========================================== ======================

The minimum length is set at 200 ns (eight ``ro_clk`` periods) for both
resets, about twice what the ``ro_rst_n`` chain needs, with all clocks
running. The SPI domain needs no clock during reset, because its state is
cleared asynchronously.

7 Configuration
===============

The SPI frame is defined in Kivu-TDC Ports, Registers and Formats, section
8.1, and the register map in section 8.2. The rules for SPI and reset are in
section 7.2, and the outcome of requests that meet on one register in section
10.

``spi_slave`` shifts the frame on ``spi_sck`` and, on the 32nd rising edge,
copies it into a hold register and flips a toggle. The toggle crosses into the
core domain through ``sync_2ff``. ``cfg_regs`` applies the frame once the
synchronized ``spi_cs_n`` is high, so that a 33rd edge cancels it, and loads
the read word in the next cycle. When core reset ends, ``cfg_regs`` loads its
reference from the synchronized toggle without raising a request, so a frame
completed during reset is never applied late.

``spi_miso`` is driven from the read word, a core-domain register, through a
bit selector in the SPI domain. The read word changes at most five core cycles
(42.5 ns) after the rising edge of ``spi_cs_n`` that ends the frame: up to
three cycles in the synchronizer, one to apply the frame and one to load the
read word. The 200 ns between frames covers this and the 45 ns input delay of
the SPI pins, so the read word is stable while a frame of this chip is shifted
and the crossing needs no synchronizer. The hold register changes only at the
end of a frame, at least 3.4 us after the previous one.

Revision 2 of the part (section 14) reads 0x4B5402 from ``CHIP_ID`` and adds
``STATUS.QUEUE_FULL`` as bit 7. Like every ``STATUS`` bit, it is sampled in the
cycle that loads the read word, and both resets clear it with the queue.

8 Memory Test
=============

``mbist`` runs March C- on all six macros in parallel on ``core_clk`` through the
macros' BIST inputs. The algorithm is the sequence below, with one read or one
write per cycle.

    up or down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
    up or down (r0)

That is 10 operations per word, so for n = 512 words the test takes 5,120
cycles, or 43.5 us at 8.5 ns, plus a few cycles to enter and leave.

The hit-buffer banks are written through port A and read through port B. The
read data reaches ``mbist`` through the search's read registers, so a fault in
port B is found. The FIFO banks are written and read through port A, with 64
read registers beside them. Their port B runs on ``ro_clk`` and is not covered
by the test. Every readout exercises it instead.

A request from ``CTRL.MBIST_START`` waits, with ``STATUS.MBIST_WAIT`` set, until
``CTRL.ACQ_EN`` is 0 and the channels, the trigger queue, the search and the
readout FIFO are all empty. Waiting for the FIFO matters because the test
overwrites both FIFO macros, and events still waiting there would be lost.
Triggers that arrive from the request until the end of the test are dropped.
The test stops the writer and the search at least one cycle before the BIST
enables change, as the macro requires, and clears the buffer's written count
when it ends, so no pattern word is ever searched. While the test runs the
channels record no edge, even if ``CTRL.ACQ_EN`` is set during the test,
because their hits could only wait for the stopped writer beyond the
write-time bound of section 3.3. Events whose windows lie in the test
therefore carry no hits from that time. The status and result bits
are defined in Kivu-TDC Ports, Registers and Formats, section 9.

A request cannot be withdrawn. ``mbist`` leaves its wait only when the path
is empty or ``core_rst_n`` clears it, and a second request while one waits or
runs is ignored. Triggers are dropped from the cycle after the request is
registered, so a trigger that enters the core domain before that cycle is
queued and served before the test, and any later one is dropped. A request
made while ``CTRL.ACQ_EN`` is set therefore drops every trigger until
``ACQ_EN`` is written 0, and one made while an event waits in the readout
FIFO drops them until the readout has taken it.

``ro_rst_n`` neither stops the test nor changes its result. The test reads
the hit-buffer banks through the search's read registers, which only
``core_rst_n`` clears and which load under the test's own read enable while
the search is idle, and the FIFO banks through port-A read registers that
have no reset. While a request waits, ``ro_rst_n`` empties the trigger queue,
the search and the readout FIFO, so the test starts as soon as ``ACQ_EN`` is 0
and the channels are empty. It clears the trigger path as in section 6.1, so
the triggers that the test dropped before the reset set no HDR_LOST, and event
numbers start again at 0.

9 Scan
======

The design uses full scan with three chains of about equal length, stitched by
location. The chain inputs ``scan_in[2:0]`` are on the north pads. The chain
outputs leave on ``ro_data[2:0]`` while ``test_mode`` is high, through
``scan_out_mux``. Its test input is tied low by a tie cell named
``u_chain_end``, which the stitcher replaces with the last flop of the chain.
The routed design of run 09 has 5,670 scan flops, so each chain is 1,890
flops long.

Once the clock tree is built, each domain's stretch of each chain is
ordered again, depth first through the tree, so that chain neighbours share
the tree down to the deepest stage and the derates count on few stages of a
scan data path (``KIVU_SCAN_REORDER``, 1 from run 21 on). The chains keep
their flops, domains and lock-up latches. The order is written to
``scan_chains_cts.rpt``, which the scan simulation and the hand-off read.
Release 1.1 (run 19), which kept the stitched order, carried 2,143 hold
buffers; run 20, the first with the reorder, placed 679, and release 1.2
(run 22) carries 658.

In test mode, ``clock_mux`` cells at the roots of the ``ro_clk`` and ``spi_sck``
trees select the ``core_clk`` pad, so all three domains shift on one test
clock at 20 MHz (50 ns). ``reset_sync`` passes its input straight through in
test mode, and every ``clock_gate`` has its test enable on ``scan_en``, so all
gated clocks run while shifting.

The shift-mode constraints leave ``scan_en`` free and keep all three domains on
the one test clock with no asynchronous exceptions. The 20 MHz analysis
therefore covers both shift and capture. Because the three trees are not
balanced against one another, paths between domains in shift mode are repaired
for hold like any other path.

10 Pads
=======

The ring holds 72 pads of 80 x 180 um. The side of each signal follows the data
flow, as the table below shows. Every edge carries one VDD and one VSS pad for
the core, and the west edge a second pair, which makes five of each.

====== ============================================================= ========================== =====
Edge   Signal pads                                                   Supply pads                Count
====== ============================================================= ========================== =====
West   ``hit_in[11:0]``, at the south end                            2 VDD, 2 VSS               16
South  ``hit_in[23:12]``, at the west end                            VDD, VSS, IOVDD, IOVSS     16
East   ``ro_clk``, ``ro_data[15:0]``, ``ro_valid``, ``ro_ready``     VDD, VSS, IOVDD, IOVSS     23
North  ``trig``, ``core_rst_n``, ``ro_rst_n``, ``spi_sck``,          VDD, VSS, IOVDD, IOVSS     17
       ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``test_mode``,
       ``scan_en``, ``scan_in[2:0]``, and ``core_clk`` as the pad
       nearest the northeast corner
====== ============================================================= ========================== =====

Inputs use ``sg13g2_IOPadIn``, and the 18 outputs (``ro_data``, ``ro_valid``,
``spi_miso``) use ``sg13g2_IOPadOut16mA``. The board load of 10 pF lies above
the 2.1 pF limit of the pad's Liberty model, though inside its delay tables
(up to 15 pF), so the outside pins of the pads are treated as macro pins and
held to the range of those tables. Supplies use ``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``, and the
corners ``sg13g2_Corner``.

The east edge is the longest and sets the die height. It is derived below.

============================================== ==========
Item                                           Height
============================================== ==========
23 pads of 80 um                               1,840 um
I/O fillers beside the four supply pads        80 um
Two corner cells of 180 um                     360 um
Bond pad and seal ring, 140 um at each end     280 um
Minimum die height                             2,560 um
============================================== ==========

11 Floorplan
============

11.1 Core and die size
----------------------

Utilization is the area of the standard cells entering placement (scan flops
included) plus the macros, over the core area. It starts at 52%, and the core
size follows from it as shown below.

================================================ ===========
Item                                             Area
================================================ ===========
Standard cells                                   0.60 mm2
Six SRAM macros of 685.5 x 219.8 um              0.904 mm2
Interpolator, 400 x 400 um                       0.160 mm2
Total                                            1.664 mm2
Core at 52% utilization                          3.20 mm2
================================================ ===========

Each side of the die adds about 380 um outside the core: 180 um of pad,
140 um of bond pad and seal ring, and a 60 um gap that carries the core power
ring. The east edge needs a die height of 2,560 um (section 10), which leaves
a core 1,795.5 um tall, and the core width follows from the area at 52%. The
outline was fixed at RTL freeze at 2,465 x 2,560 um, so a later netlist
changes the utilization and never the die.

Once the macros and their halos are removed, the rows were planned to cover
about 1.6 mm2. Decap of at least 8% of the row area is then about 0.13 mm2,
and cells and decap together were expected to fill about 45% of the rows,
which leaves room for hold padding, clock buffers and spare cells.

The layout of record is release 1.3 (run 23), built by ``make signoff`` from a
clean checkout. It keeps every cell of release 1.2 (run 22), so the run 22
figures stand. The figures are given in the table below. Figures marked (est.)
rest on the SRAM abstract or on a model of the typical corner alone, and are
estimates.

============================ ================================================= ======
Item                         Value                                             Run
============================ ================================================= ======
Die                          2,465 x 2,560 um, 6.310 mm2                       18
Core                         1,704.5 x 1,795.5 um, 3.060 mm2, lower left       18
                             corner at (380.2, 381.8) um
Standard-cell rows           1.438 mm2                                         18
Macro area                   1,064,133 um2, from the abstracts (est.)          18
Starting utilization         52.52%, with 543,333 um2 of cells (est.)          18
Final utilization            57.3%, with 689,479 um2 of placed cells (est.)    22
Decap                        14,839 cells, 176,557 um2, 12.28% of the rows     22
Placed cells and decap       60.2% of the rows                                 22
============================ ================================================= ======

The rows cover 1.438 mm2, and cells and decap fill 60.2% of them against the
planned 45%, because the layout has about a seventh more cells than planned
(section 11.3).

11.2 Placement of blocks
------------------------

The regions of the core are given in the table below.

========================== =============================================================
Region                     Contents
========================== =============================================================
Southwest corner           ``u_interp``, hit pins on its west and south edges, outputs and
                           clock on its north and east edges
Band around the            The 24 channels, channels 0 to 11 along its north side and 12 to
interpolator               23 along its east side, with ``merge_top`` at the inner corner
North half                 Hit buffer as a 2 x 2 array of banks with the search logic in
                           the channel between its rows
Southeast                  Readout FIFO, two banks stacked against the east edge with their
                           pins facing a shared channel, and ``ro_port`` beside the east pads
Middle band                Trigger queue, configuration, memory test and the hit path to
                           the buffer
========================== =============================================================

Every signal pin of the macros is on the bottom edge in Metal2. In the hit
buffer the upper row is placed R0 and the lower row MX, so the pins of both
rows face a shared channel of about 200 um, of which 120 um of rows remain
inside the halos. The left column is mirrored, so the low data bits of all
four banks meet at the centre line. The address pins lie in the middle of each
bank, 350 to 380 um either side of that line, so the search loop spans about
760 um. The array is 2 x 685.5 um wide and, with its outer halos, about 720 um
tall, which fits the north half of the core.

The macros of run 19 are placed as listed below, in die coordinates from the
southwest corner.

=================== =========== ====================== ======================
Macro               Orient      Lower left, um         Upper right, um
=================== =========== ====================== ======================
``hb_bank0``        MY          (506.96, 1,916.46)     (1,192.45, 2,136.23)
``hb_bank1``        R0          (1,272.56, 1,916.46)   (1,958.05, 2,136.23)
``hb_bank2``        R180        (506.96, 1,496.88)     (1,192.45, 1,716.65)
``hb_bank3``        MX          (1,272.56, 1,496.88)   (1,958.05, 1,716.65)
``rf_bank0``        MX          (1,358.96, 423.36)     (2,044.45, 643.13)
``rf_bank1``        R0          (1,358.96, 842.94)     (2,044.45, 1,062.71)
``u_interp``        R0          (420.48, 423.36)       (820.80, 823.62)
=================== =========== ====================== ======================

The two rows of the hit buffer face a channel of 199.8 um, and its columns
are 80.1 um apart. The FIFO banks face a channel of 199.8 um and stand
40.2 um from the east edge of the core. The interpolator stands 40.3 um from
the west edge of the core and 41.6 um from its south edge.

Macros keep a halo of at least 40 um. Signals use Metal1 to Metal5. The macros
block Metal1 to Metal4, and Metal5 crosses them only where their power straps
leave room, so the read buses and the merge tree route around them.

11.3 Cell count
---------------

The plan estimated about 31,000 placed cells. The layout of record, release
1.3 (run 23), has 35,430 placed cells, with ``DERAND_DEPTH`` at 6, the top of
its range (section 3.3). This is the count of the flow's final report and of
the sign-off placement figures: every standard cell, with the antenna diodes,
spares and ties, but without decap, fill, the pad ring and the macros. Its
area is 689,479 um2. Release 1.1 (run 19) had 37,974 cells and 721,433 um2;
the scan chains in the tree's order and shared ties took the difference, and
the planned size is corrected to about 35,500.

The breakdown by origin below was counted on the final databases by
``scripts/cell_breakdown.tcl``, which puts every instance in exactly one
class.

========================================== =============== ===============
Class                                      Release 1.1     Release 1.2
                                           (run 19)        (run 22)
========================================== =============== ===============
Synthesized logic (5,670 flip-flops)       24,777          24,777
Scan lock-up latches                       2               2
Clock tree buffers                         1,718           1,714
Clock balance buffers and delay stages     218             209
Clock tree dummy loads                     642             640
Repair buffers on clock nets               3               3
Clock gates                                149             149
Design repair buffers                      4,887           4,893
Setup repair buffers                       10              14
Hold buffers, both modes                   2,143           658
Spare cells, ties included                 720             720
Tie cells                                  1,587           537
Antenna diodes at the macro edges          1,040           1,040
Antenna diodes from the router's repair    78              74
Placed cells                               37,974          35,430
Area of the placed cells, um2              721,433         689,479
========================================== =============== ===============

Run 22's database also holds 14,839 decap cells and 164,045 fill cells,
which the placed count leaves out, and no tap cells, because the kit needs
none. The pad ring adds 353 instances (72 pads, 72 bond pads, 209 pad
fillers and corners) and the macros seven.

Repair names its hold buffers alike in both modes, so the split by mode comes
from the logs of run 22. Functional repair inserted 326 and 1 buffers after
the clock tree, 28 at global routing and 1 in the ECO stage, which is 356.
Shift-mode repair inserted 211 and 48, which is 259. Grouped by the pin that
they pad (``make report-hold-buffers``), the 658 cells in 417 chains serve
218 ``A`` inputs of logic cells, 115 ``D`` and 101 ``SCD`` pins of
flip-flops, 32 ``B`` inputs and 405 ports or untimed pins. Release 1.1
carried 2,143, 1,535 of their loads on scan data inputs: the chains were
then ordered by placement, so neighbours hung on tree branches that part
near the root (section 9).

11.4 Design repair
------------------

Design repair adds buffers where a net breaks the kit's fanout limit of 8,
a slew or capacitance limit or a wire-length bound. The buffers of run 19
are grouped below by the kind of net that their tree serves (``make
report-repair-buffers``, which traces each buffer to the tree's root driver
and its loads). The least count is what a tree of fanout 8 needs for the
loads alone; the rest is slew, capacitance and wire length.

============== ======= ========== ====== ====== ===== =====================================
Group          Buffers Area, um2  Trees  Loads  Least Main cause
============== ======= ========== ====== ====== ===== =====================================
``scan_en``    1,040   7,724      1      5,819  831   Fanout: every scan flop and clock gate
Resets         877     6,568      6      5,343  760   Fanout: reset pins of 5,110 flops
Search         349     3,271      245    1,493  102   Wire from ``rd_data`` at the macro
                                                      pins to the compares
Macro pins     479     5,621      116    696    48    Wire: memory-test buses across banks
                                                      about 2,200 um apart
Pads           23      229        19     45     0     Wire to the pad ring
Other          2,115   16,179     777    13,640 1,535 Fanout of queue selects, the shared
                                                      time stamp and read pointers
Test mode,     7       216        4      14     0     Wire
gates, clock
Total          4,890   39,808     1,168         3,276
============== ======= ========== ====== ====== ===== =====================================

Two thirds of the buffers are what the fanout limit needs. A planned tree
for ``scan_en`` or the resets could save at most the 209 and 117 buffers
above the least count, and register copies would replace buffers one for
one. The memory-test buses and the search buses are wire length; a planned
tree per bus or registers placed at each macro would remove most of those,
and are left for a later release. Synthesis merged the 24 channels' equal
time-stamp registers into one copy whose 13 bits drive 144 derandomizer
inputs (318 buffers); keeping the copies would cost 312 flops.

Each constant input of an SRAM (bit masks, port B write data, unused BIST
inputs, ``A_DLY`` and ``B_DLY``) had a tie cell of its own, 1,208 in run 19.
The flow now lets neighbouring pins of one value share a tie cell, at most 8
each (``flow/tie_merge.tcl``), which left 158 in runs 21 and 22.

12 Clock Tree and Power Grid
============================

12.1 Clock tree
---------------

The ``core_clk`` pad is at the northeast corner, the corner farthest from the
24 capture points. The clock runs as a buffered trunk to the middle of the core
and then as a balanced tree to the regions. Its sinks are the registers, the
macro clock pins and the clock pin of the interpolator. Insertion must stay
within 3.5 ns from the pad at the slow corner, with at most 0.6 ns of skew over
all sinks.

The insertion budget is shared out as below.

==================================================== ========
Part                                                 Budget
==================================================== ========
Input pad                                            0.4 ns
Trunk from the northeast pad to the core centre      1.5 ns
Distribution to the regions and leaf buffers         1.1 ns
Margin                                               0.5 ns
Limit                                                3.5 ns
==================================================== ========

Each macro's clock pin shares a leaf branch with its read registers, with at
most 0.15 ns of skew between them (section 13). Clock gates with a test enable
sit on the derandomizer entries and on idle units. The ``ro_clk`` tree is
small and stays in the east half, and the ``spi_sck`` tree serves only the SPI
shift register and bit counter.

The tree of release 1.2 (run 22) holds 1,714 buffers (``sg13g2_buf_16``)
from the tree builder, 209 balance buffers and delay stages and 640 dummy
loads (release 1.1, run 19: 1,718, 218 and 642). Design repair added three
buffers on clock nets from the pads to the roots of their trees. The 149
clock gates are 144 on the derandomizer entries, four on the hit buffer's
read registers and one in the readout FIFO for the memory test. Its figures
over 5,302 registers, ten macro clock pins and the interpolator are given
below, on the routed layout with the parasitics that sign-off extracted
(``make check-clock-tree``). The last column is the worst SRAM read clock
pin against the registers that take its read data, the readout FIFO's read
ports included.

=========== ================== ========= =====================================
Corner      Insertion from     Skew      SRAM read clock pin to its read
            the pad                      registers, worst
=========== ================== ========= =====================================
Slow        2.844 ns           0.402 ns  0.125 ns (``rf_bank1``); hit buffer
                                         0.087 ns (``hb_bank1``)
Typical     1.870 ns           0.255 ns  0.106 ns (``rf_bank1``)
Fast        1.323 ns           0.210 ns  0.092 ns (``rf_bank1``)
Limit       3.5 ns             0.6 ns    0.15 ns
=========== ================== ========= =====================================

The tree stage moves each read clock to the leaf that clocks most of its
read registers where that leaf carries the same clock (the readout FIFO's
ports, on the ungated ``ro_clk``); the hit buffer's read clocks stay on the
macro tree, since their registers sit behind the read clock gates. In
release 1.1, which had no such move, ``rf_bank0`` stood 0.273 ns from its
read registers at the slow corner. A tree without dummy loads and sized to
its loads (``KIVU_CLOCK_SIZING``) was measured in run 21 and is not used,
because its skew rose over the limit.

The slow-corner insertion is 0.156 ns under the planned 3.0 ns, and the
skew of 0.402 ns leaves 0.198 ns of the limit. The worst clock slew of
release 1.1 was 54.7 ps against 150 ps, judged at the typical corner alone
(run 19, est.); sign-off's clock check passed on release 1.2. The clock
takes 24.5 mW of the 59.7 mW drawn on the sustained workload at the typical
corner (run 22, est.).

12.2 Power grid
---------------

The grid uses TopMetal2 horizontally and TopMetal1 vertically and is fed from
the five VDD and five VSS pads through a core ring. Metal5 straps cross each
macro's Metal4 supply pins. TopMetal2 lines wider than 5 um keep 5 um apart
where they run side by side for more than 50 um, in the ring as well as in the
straps.

The static drop may not exceed 2% of the supply on either rail at 1.25 times
the peak power. Static drop scales with current, so the limit is 1.6% at peak
power. Peak power is taken with all channels at full hit rate, back-to-back
triggers and readout saturated.

Decap covers at least 8% of the row area and is spread across the core.
Tied-off spare-cell clusters lie on a grid whose pitch of at most 280 um keeps
every logic cell within 200 um of one.

The grid of runs 19 and 22 is listed below.

============================ ==================================================
Part                         Run 19
============================ ==================================================
Core ring                    TopMetal1 and TopMetal2, 10 um wide, 6 um apart,
                             4.5 um outside the core
Vertical straps              TopMetal1, 6 um wide, 90 um pitch, 19 for each
                             supply
Horizontal straps            TopMetal2, 6 um wide, 90 um pitch, 20 for each
                             supply
Row rails                    Metal1, 0.44 um wide
Macro straps                 Metal5, 2 um wide, 20 um pitch, across the macros'
                             Metal4 supply pins
============================ ==================================================

Its figures are given in the table below.

============================================ ================================ ======
Figure                                       Value                            Run
============================================ ================================ ======
Narrowest gap beside a wide TopMetal2 line   5.00 um                          22
Static drop on VDD                           0.41% (4.87 mV) (est.)           22
Static drop on VSS                           0.43% (5.12 mV) (est.)           22
Decap, share of the rows                     12.28%, 0 of 4,200 windows       22
                                             of 200 um without decap
Spare clusters                               72 of 10 cells on an 8 x 9       22
                                             grid, farthest logic cell
                                             145.5 um away
============================================ ================================ ======

The drop was taken at the power of the sustained workload at the typical
corner. It is an estimate, because the interpolator's Liberty views carry no
power and the pads' own current is left out.

13 Timing Budgets
=================

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners, with 5% OCV. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps, so a core cycle leaves 8.5 - 0.255 = 8.245 ns.

The SRAM read returns data 6.67 ns after the clock edge at the slow corner
(0.35 ns clock slew, 10 fF), which is 7.0 ns with derate. The read register
needs 0.32 ns of setup, and it shares a leaf with the macro clock pin, with at
most 0.15 ns of skew. That leaves 0.78 ns, so the read data is registered at
the macro pins with no logic in front of the register.

The search loop runs from the read registers through four 16-bit modular
compares and the stop decision to the next row address at the macros' port B,
in one cycle. About 4 ns of logic and 0.8 ns of wire over the 760 um span
leave about 3.4 ns. The macro's address setup time is below zero at the slow
corner, and the remainder pays for the delay cells that pad the address pins
for hold. Macro inputs need 1.0 to 1.16 ns of hold at the slow corner and up to
0.64 ns at the fast corner.

The interpolator outputs arrive 3.0 ns after the clock edge, which leaves about
5 ns for the wire to the capture registers and their setup.

Every signal that crosses from one clock domain into another must reach its
first register within one core period (8.5 ns) of its launch, with the clock
latencies left out. The bits of a Gray pointer then arrive within one period
of one another, so a reader never samples a mix of two codes. The bound
covers the FIFO pointers, ``TRIG_EN``, the SPI frame toggles and the words
that are read only behind a synchronized pointer or toggle. The reset pins
get 19.5 ns and ``spi_cs_n`` 53.5 ns to their synchronizers, which is the
board's input delay plus one core period, and the read word gets 100 ns to
the ``spi_miso`` pad.

The functional analysis holds ``test_mode`` and ``scan_en`` at 0. The
shift-mode analysis holds ``test_mode`` at 1 and leaves ``scan_en`` free
(section 9), with one test clock of 50 ns at the ``core_clk`` pad, 1.5 ns of
setup uncertainty and 0.05 ns of hold uncertainty. Against that clock every
input has an input delay of 2 to 20 ns and every output an output delay of
0 to 20 ns.

The readout outputs must be valid 12 ns after ``ro_clk`` at the pad into 10 pF.
With the resulting output delay of 25 - 12 = 13 ns and 0.75 ns of uncertainty, 11.25 ns remain for the
``ro_clk`` pad and tree, the output register, the scan-out selector and the
pad. The 16 mA pad alone takes about 4.3 ns into 10 pF at the slow corner, and
the whole path is planned at about 8 ns. Trigger, reset and ``ro_ready`` inputs
have an 11 ns input delay, which leaves 13.25 ns. The SPI inputs have 45 ns of
their 100 ns period.

The budgets are summarized in the table below with the run that measures each.

===================================== ===================== ============================ =========================
Item                                  Limit                 Planned                      Measured
===================================== ===================== ============================ =========================
SRAM clock to read register           8.245 ns              7.47 ns, 0.78 ns left        met, run 22
Search loop                           8.245 ns              4.8 ns before hold padding   +0.452 ns, run 22 (worst
                                                                                         path of the chip)
Interpolator to capture register      5.245 ns after launch about 5 ns left              met, run 22
Trailing edge to write, no contention 9 cycles              6 cycles                     6, bench assertion
Trailing edge to write, under load    G - W = 151 cycles    L = 151 cycles               bench assertion,
                                                                                         test=derand_bound
Merge throughput per channel          4,900 khits/s         4,902 khits/s                4,901, test=workload
Readout output valid                  12 ns at the pad      about 8 ns                   met, run 22, budget
                                                                                         from mean arrival
Core clock skew                       0.6 ns                                             0.402 ns, run 22
Core clock insertion from the pad     3.5 ns                3.0 ns                       2.844 ns, run 22
Macro pin to read register skew       0.15 ns                                            0.125 ns (rf_bank1),
                                                                                         run 22
Static IR drop per rail at peak       1.6%                                               0.43%, run 22 (est.)
Placed cells                          62,000                about 35,500 (31,000 at      35,430, run 22
                                                            first)
===================================== ===================== ============================ =========================

14 Revisions
============

The revisions of the part are listed below. Software tells them apart by
``CHIP_ID``.

======== =========== ========== ===================================================
Revision Releases    CHIP_ID    Change
======== =========== ========== ===================================================
1        1.1, 1.2    0x4B5401   Base revision
2        1.3         0x4B5402   ``STATUS.QUEUE_FULL`` (bit 7) added, made as a
                                metal-only change on the layout of release 1.2
                                with spare gates
======== =========== ========== ===================================================

Revision 2 changes no port, pad, format or timing budget, and no register
other than ``STATUS`` and ``CHIP_ID``.

Revision 2 is made on the layout of release 1.2 in the metal layers alone.
Metal1 to Metal5, Via1 to Via4 and the metal fill change, and every
base-layer mask, Activ and GatPoly fill included, stays as it is (run 23).
Eleven gates of three spare clusters make the change: three mux2 cells
select the next state of ``read_word`` bits 7, 1 and 0, and eight nand2 and
nor2 cells decode a read of address 5 or 7. No cell is added, removed,
resized or moved. The clusters used keep four or five free gates, and the
other 69 keep all eight. A cluster holds no flip-flop and no tie-high cell,
so a later metal-only change can add combinational logic, repeaters and
selections between existing signals, but no register. The Kivu-TDC
Integration Guide, section 11, lists the gates and layers.

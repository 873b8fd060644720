=====================================
Kivu-TDC Ports, Registers and Formats
=====================================

1 Overview
==========

Kivu-TDC stamps the edges of 24 discriminated drift-tube signals, pairs them into
hits, stores the hits in a circular buffer and, for each trigger, reads out the hits
whose leading edge lies inside a programmable window. This document defines what
is seen at the chip's ports and registers. The implementation is described in the
specification, and the figures that follow from it are derived there.

2 Ports
=======

All signal ports are 1.2 V CMOS pads. The table below lists them with the clock
that samples or launches each one.

============== ====== ===== ============ ===============================================
Port           Dir    Width Clock        Function
============== ====== ===== ============ ===============================================
``hit_in``     in     24    none         Discriminated channel inputs, active high
``core_clk``   in     1     (clock)      Core clock, 117.6 MHz (8.5 ns)
``core_rst_n`` in     1     ``core_clk`` Core reset, active low, asynchronous assertion
``ro_clk``     in     1     (clock)      Readout and trigger clock, 40 MHz (25 ns)
``ro_rst_n``   in     1     ``ro_clk``   Readout reset, active low, asynchronous assertion
``trig``       in     1     ``ro_clk``   Trigger, one trigger for each cycle sampled high
``ro_data``    out    16    ``ro_clk``   Readout half-word
``ro_valid``   out    1     ``ro_clk``   Readout half-word valid
``ro_ready``   in     1     ``ro_clk``   Readout half-word accepted
``spi_sck``    in     1     (clock)      SPI clock, 10 MHz at most, mode 0
``spi_cs_n``   in     1     ``spi_sck``  SPI chip select, active low
``spi_mosi``   in     1     ``spi_sck``  SPI data in
``spi_miso``   out    1     ``spi_sck``  SPI data out
``test_mode``  in     1     static       Test mode, low in operation
``scan_en``    in     1     static       Scan shift enable, low in operation
``scan_in``    in     3     ``core_clk`` Scan chain inputs (test mode only)
============== ====== ===== ============ ===============================================

While ``test_mode`` is high, ``ro_data[2:0]`` carry the three scan chain outputs and
``core_clk`` clocks every register of the chip. ``test_mode`` and ``scan_en`` must be
low in operation, and every statement below assumes so.

3 Time Base
===========

3.1 Coarse and fine time
------------------------

A 13-bit coarse counter advances on every ``core_clk`` rising edge. Let R1, R2, ... be
the rising edges of ``core_clk`` after ``core_rst_n`` rises. The coarse count is 0 in
the cycle from R2 to R3, 1 from R3 to R4, and so on, modulo 8,192. The interpolator
divides each cycle into eight fine bins of 1.0625 ns.

An edge at time t in the cycle that starts at edge Rk is stamped with the 16-bit time

    time = ((k - 2) mod 8192) x 8 + floor((t - Rk) / 1.0625 ns)

Edges before R2 are not recorded. The coarse count wraps every 69.6 us.

3.2 Edges
---------

A rising edge of ``hit_in[c]`` is a leading edge, and a falling edge is a trailing
edge. The interpolator reports at most one edge of a channel in each core cycle:
the first. Further edges of that channel in the same cycle are lost, so edges at
least 8.5 ns apart are always reported. Edges are recorded only while the channel's
bit in ``CHAN_EN`` and ``CTRL.ACQ_EN`` are set.

4 Hits
======

4.1 Pairing
-----------

Each channel joins a leading edge with the next trailing edge into one hit. The
width is the trailing time minus the leading time, in fine bins. The rules below
cover the other cases.

======================================== ===================================================
Case                                     Hit produced
======================================== ===================================================
Trailing edge within 255 bins of lead    Width = difference, no flag
No trailing edge within 255 bins         Width = 255, flag WIDTH_SAT; the trailing edge,
                                         when it comes, is discarded
Leading edge follows a pending leading   Earlier lead emitted with width 0 and flag
edge                                     UNPAIRED; the new lead becomes pending
Trailing edge with no pending lead       No hit; the edge is discarded
Edge dropped by a full derandomizer      The hit formed across the gap carries EDGE_LOST
======================================== ===================================================

A saturated hit is produced once the channel's time has passed the leading time by
more than 255 bins, without waiting for the trailing edge. A hit is formed across a
dropped edge when the edge was dropped after the hit's leading edge and before the
edge that ends the hit (its trailing edge, the next leading edge of an UNPAIRED hit,
or the first edge more than 255 bins later), or before the hit saturates with no
later edge recorded.

4.2 Hit word
------------

Each hit is one 32-bit word, laid out as in the table below.

======= ============ ===========================================================
Bits    Field        Meaning
======= ============ ===========================================================
31:27   CHANNEL      0 to 23. 31 marks a time marker, which is never read out
26      EDGE_LOST    An edge of this channel was dropped inside this hit
25      WIDTH_SAT    No trailing edge within 255 bins
24      UNPAIRED     A second leading edge came before any trailing edge
23:16   WIDTH        Trailing time minus leading time, in fine bins
15:0    LEAD_TIME    Leading time: coarse count in 15:3, fine bin in 2:0
======= ============ ===========================================================

4.3 Rates
---------

Every channel sustains one hit per 24 core cycles (4.9 Mhits/s) when all 24 channels
are busy, because the merge serves the channels in a two-level round robin and
writes one hit per cycle. A channel alone can be served every cycle. The time from a
trailing edge to the hit's write into the buffer is at most 9 core cycles when no
other channel competes, and at most L cycles under any load (the specification
derives L for the chosen derandomizer depth).

5 Triggers and Events
=====================

5.1 Trigger acceptance
----------------------

``trig`` is sampled on every ``ro_clk`` rising edge. Each edge at which it is high is
one trigger, so a pulse three cycles long makes three triggers. A trigger is
accepted while ``CTRL.TRIG_EN`` is set and the readout path is out of reset (see
section 7). A write of ``CTRL.TRIG_EN`` applies to triggers sampled 150 ns or more
after the rising edge of ``spi_cs_n`` that ends the frame. Triggers sampled before
that rise take the old value. Every accepted trigger takes the next 12-bit event
number, starting at 0 after reset.

The trigger is stamped with the coarse count T of the core cycle in which it enters
the core domain, two to four core cycles after it is sampled. T is reported in the
event header. The window offset and width in force at that moment are stored with
the trigger and apply to it, whatever is written to them later.

The trigger queue holds eight triggers, the one being searched included, because a
trigger leaves it when its trailer is formed. A trigger that finds the queue full, or
that arrives while a memory test is pending or running, is dropped. Its event number
is still used, and the next trigger that enters the queue has HDR_LOST set in its
header. ``STATUS.QUEUE_FULL`` is 1 while the queue holds eight triggers, so
that the next trigger would be dropped, and 0 after either reset.

5.2 Window
----------

A trigger at coarse time T selects the hits whose leading coarse time lies in

    [T - OFFSET, T - OFFSET + WIDTH)

modulo 8,192. OFFSET is 0 to 1,023 and WIDTH 0 to 255 coarse cycles, so the latest
trigger latency is 1,023 cycles (8.7 us). WIDTH 0 gives events with no hits.

5.3 Event search
----------------

A trigger becomes eligible at the later of its arrival and coarse time
T - OFFSET + WIDTH + 184, when every hit of the window has been written. The 184
cycles are the search guard, which follows from the chip's derandomizer depth of
6 entries (Kivu-TDC Specification, section 3.3). Its search starts once it is
eligible and the previous event has been formed. The search reads the buffer from
the newest entry written before the trigger became eligible back to the oldest,
and stops at the first of these:

- an entry whose leading time is more than 184 coarse cycles older than the window's
  start, because no older entry can lie in the window;
- the oldest entry written since reset or since the end of a memory test;
- an entry that the writer has overwritten since the trigger became eligible, or
  may overwrite as it is read, which sets TRL_TRUNC;
- a match beyond ``HIT_LIMIT`` as it stands when the search starts, which sets
  TRL_TRUNC.

Writes are counted from eligibility, so the time that an eligible trigger waits in
the queue counts against the buffer's 2,048 entries just as the search does.

A trigger's age is 1 in the core cycle after coarse time T and counts up to 4,095,
where it stops. A trigger whose search starts at coarse time T + 2,049 or later is
more than 2,048 cycles old and gives an event with no hits and HDR_LATE and
TRL_LATE set. Because the age stops rather than wraps, a long readout stall never
makes an old trigger look new. An event whose header is transferred within 2,048
core cycles (17.4 us) of T is never late.

5.4 Event format
----------------

Each trigger that is not dropped gives exactly one event: a header, the matching
hits and a trailer. Events leave in the order of their triggers, and the words of
one event are never interleaved with another's. The hits of an event appear in the
reverse of the order in which they were written to the buffer. The order in which
hits of one cycle reach the buffer depends on arbitration, so a checker should
compare the hits of an event as a set. The header and trailer are laid out as in the
table below.

======= ============ ==========================================================
Bits    Header       Trailer
======= ============ ==========================================================
31:27   28           29
26      HDR_LOST     TRL_TRUNC
25      HDR_LATE     TRL_LATE
24:13   Event number Event number
12:0    T            Hit count of the event (0 to 4,095)
======= ============ ==========================================================

HDR_LOST reports that at least one trigger was dropped since the previous trigger
entered the queue. TRL_TRUNC reports that the event may lack in-window hits, because of the hit
limit or because the search was overtaken by the writer.

6 Readout Port
==============

Each 32-bit word leaves as two half-words, bits 31:16 first. A half-word is
transferred at a ``ro_clk`` rising edge at which ``ro_valid`` and ``ro_ready`` are
both high. Once ``ro_valid`` is high, it and ``ro_data`` hold until the transfer.
``ro_ready`` may be low for any time, and the port then holds the half-word. The
readout FIFO holds 1,024 words. When it is full the search waits, and the hits that
the writer overwrites meanwhile are reported by TRL_TRUNC.

7 Resets
========

7.1 Reset length and release
----------------------------

Both resets assert asynchronously in their own domain and are synchronized into the
other domain. Each must be held low for at least 200 ns (eight ``ro_clk`` periods)
with all clocks running, so that every register and synchronizer that it clears
has been clocked.

The effects of each reset are listed in the table below.

========================================== ================ ================
Part                                       ``core_rst_n``   ``ro_rst_n``
========================================== ================ ================
Coarse count, channels, merge, buffer       cleared          kept
pointers and written count
Configuration registers                    cleared          kept
Trigger receiver, event number, trigger    cleared          cleared
queue, search in progress
Readout FIFO, readout port half-word       cleared          cleared
phase
Memory test state and result               cleared          kept
========================================== ================ ================

``ro_rst_n`` reaches the core domain through a two-stage synchronizer and clears the
core-side readout path synchronously, so it never changes a macro input between
clock edges.

After the later of the two resets ends, the first ``ro_clk`` rising edge at which
``trig`` is accepted is the third. ``ro_valid`` is low while either reset is active
and until an event is ready. The first word after any reset is a header.

7.2 SPI and reset
-----------------

A frame that completes while ``core_rst_n`` is low is discarded, and is never
applied after the reset ends. ``core_rst_n`` must not rise while ``spi_cs_n`` is
low. A frame that starts after ``core_rst_n`` has risen is applied.

8 Configuration Interface
=========================

8.1 SPI frame
-------------

The interface is SPI mode 0. The chip samples ``spi_mosi`` on rising edges of
``spi_sck`` and changes ``spi_miso`` after them. A frame is 32 bits, most significant
bit first, between the fall and the rise of ``spi_cs_n``. Frames of any other length
are discarded. ``spi_cs_n`` must stay high for at least 200 ns between frames. A
frame is applied in the second or third core cycle after the rising edge of
``spi_cs_n`` that ends it.

The fields of a frame are given in the table below.

======= =========== ==============================================================
Bits    MOSI        MISO
======= =========== ==============================================================
31      1 = write   0
30:24   Address     Address of the previous 32-bit frame
23:0    Write data  Register at that address, read after the previous 32-bit frame's
                    write
======= =========== ==============================================================

A read frame has bit 31 low and its data bits are ignored. Its result therefore
arrives in the next frame. The bits of ``STATUS`` are sampled in the core cycle
that loads the read word for ``spi_miso``, one core cycle after the frame is
applied. The first frame after ``core_rst_n`` shifts out zero on ``spi_miso``. A
write to a read-only or unmapped address changes nothing, and an unmapped address
reads as 0.

8.2 Registers
-------------

The registers are listed in the table below. Reset values apply after
``core_rst_n``.

======= ============ ====== ========== ==================================================
Address Name         Access Reset      Fields
======= ============ ====== ========== ==================================================
0x00    CTRL         RW     0x000003   0 ACQ_EN, 1 TRIG_EN, 2 MBIST_START (write 1,
                                       reads 0)
0x01    WIN_OFFSET   RW     0x0000C8   9:0 window offset in coarse cycles
0x02    WIN_WIDTH    RW     0x000032   7:0 window width in coarse cycles
0x03    HIT_LIMIT    RW     0x000FFF   11:0 most hits in one event
0x04    CHAN_EN      RW     0xFFFFFF   23:0 one enable for each channel
0x05    STATUS       RO     0x000070   0 MBIST_WAIT, 1 MBIST_BUSY, 2 MBIST_DONE,
                                       3 MBIST_FAIL, 4 QUEUE_EMPTY, 5 FIFO_EMPTY,
                                       6 SEARCH_IDLE, 7 QUEUE_FULL
0x06    MBIST_RESULT RO     0x000000   5:0 failing macro: hit-buffer banks 0 to 3, then
                                       readout FIFO banks 0 and 1
0x07    CHIP_ID      RO     0x4B5402   Part and revision
======= ============ ====== ========== ==================================================

The map is that of revision 2 of the part. Revision 1 (releases 1.1 and 1.2)
reads 0x4B5401 from ``CHIP_ID`` and 0 from ``STATUS`` bit 7, and software tells
the two revisions apart by ``CHIP_ID``.

Changing ``CHAN_EN`` or ``CTRL.ACQ_EN`` takes effect for edges from the cycle in which
the write is applied. A lead pending when its channel stops recording gives a hit
with WIDTH_SAT, because its trailing edge is not recorded.

9 Memory Test
=============

Writing 1 to ``CTRL.MBIST_START`` requests a March C- test of all six macros. The
request waits, with ``STATUS.MBIST_WAIT`` set, until ``CTRL.ACQ_EN`` is 0 and the
channels, the trigger queue, the search and the readout FIFO are all empty.
Triggers arriving from the request until the test ends are dropped, as in section
5.1. The test then runs with ``STATUS.MBIST_BUSY`` set, stops the writer, and at the
end sets ``MBIST_DONE``, sets ``MBIST_FAIL`` if any macro failed, and clears the
buffer's record of written entries, so no test pattern is ever read out as a hit. A
new request clears ``MBIST_DONE``, ``MBIST_FAIL`` and ``MBIST_RESULT``. While the
test runs, no edge is recorded, even if ``CTRL.ACQ_EN`` is written to 1 during the
test, and an event whose window lies in the test carries no hits from that time.

A request cannot be withdrawn. Later writes to ``CTRL`` leave it waiting, and only
``core_rst_n`` clears it. Triggers are dropped from the request on, so a request
written while ``ACQ_EN`` is set drops every trigger until ``ACQ_EN`` is written 0,
and an event still in the readout FIFO must be read out before the test starts. A
trigger sampled within 10 core cycles (85 ns) of the rising edge of ``spi_cs_n``
that ends the request frame is either served before the test or dropped. Earlier
triggers are served and later ones dropped.

``ro_rst_n`` while a request waits empties the trigger queue and the readout FIFO,
so the test starts as soon as ``ACQ_EN`` is 0 and the channels are empty.
``ro_rst_n`` during the test neither stops it nor changes its result. It clears the
trigger path as listed in section 7.1, so the next event has event number 0 and no
HDR_LOST for the triggers that the test dropped before the reset.

The hit-buffer banks are tested through their write port and their read port. The
readout FIFO banks are tested through their write port only. Their read port is
exercised by every readout.

10 Shared Resources
===================

The cases below are where two requests meet on one address or resource, with the
outcome of each.

=============================================== ===========================================
Case                                            Outcome
=============================================== ===========================================
Buffer row written and read in the same cycle   The search never uses an entry at or after
                                                the pointer recorded for its trigger, so
                                                the read value is never used
Trigger arrives during a search                 Queued with its own T, offset and width;
                                                searched after the current event
Trigger arrives with the queue full             Dropped; HDR_LOST on the next queued one
Trigger entering or leaving the queue in the    The read shows the new state, because
cycle in which a read of ``STATUS`` is applied  ``STATUS`` is sampled one core cycle later,
                                                in the cycle that loads the read word. The
                                                same holds for every ``STATUS`` bit
SPI write to a window register while triggers   Queued triggers keep their stored window;
are queued                                      the new value applies to later triggers
Trigger entering the core domain in the cycle   The trigger takes the old value. One sampled
in which a window write is applied              within 10 core cycles (85 ns) of the rising
                                                edge of ``spi_cs_n`` that ends the frame can
                                                take either value
Offset and width changed by two frames          A trigger that enters between the two frames
                                                takes the new value of one and the old value
                                                of the other. Clearing ``TRIG_EN`` during the
                                                change avoids such an event
``HIT_LIMIT`` written while triggers are        Each event takes the limit in force when its
queued or an event is searched                  search starts; the event being searched keeps
                                                its limit
SPI write while a memory test waits or runs     Applied; a write of MBIST_START is ignored
Two frames without 200 ns between them          Not supported
``ro_rst_n`` during an event                    Event abandoned; the first word after the
                                                reset is a new header
``core_rst_n`` during a half-word transfer      Half-word phase cleared; the next word
                                                starts with its upper half
Either reset during a trigger crossing          Trigger lost without HDR_LOST, since the
                                                event numbering restarts at 0
=============================================== ===========================================

Madaripuro-RSS interface
========================

Madaripuro-RSS takes the trapezoids of one exposure swath from a host and sends
the swath's pixel spans to a laser direct-imaging head, one scanline at a time.
This document gives everything that can be seen at the chip's pins and
registers. A testbench that follows it needs nothing else.

Numbers in this document use these conventions. A line is a scanline, counted
from 0 within its swath. A pixel coordinate x is an unsigned 15-bit integer
(0 to 32,767). A cycle is one period of core_clk, whose length depends on
the speed grade (see `Clocks`_). The group width G is 8 in this chip and can
be read from the GROUP_WIDTH register.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Function
   * - fig_data[15:0]
     - in
     - fig_clk
     - Figure word. Bits 7:0 are also scan-in 7:0 in test mode.
   * - fig_valid
     - in
     - fig_clk
     - The host offers a word.
   * - fig_clk
     - in
     - own
     - Figure clock from the host, 100 MHz at most.
   * - fig_ready
     - out
     - fig_clk
     - The chip accepts a word.
   * - span_data[15:0]
     - out
     - span_clk
     - Span word. Bits 7:0 are scan-out 7:0 while test_mode is high.
   * - span_valid
     - out
     - span_clk
     - span_data holds a word.
   * - span_clk
     - out
     - own
     - Forwarded span clock, core_clk divided by two.
   * - line_sync
     - in
     - async
     - A rising edge starts the output of the next line.
   * - swath_sync
     - in
     - async
     - A rising edge starts a swath.
   * - spi_sclk, spi_cs_n, spi_mosi
     - in
     - spi_sclk
     - SPI slave, mode 0.
   * - spi_miso
     - out
     - spi_sclk
     - SPI read data.
   * - scan_en
     - in
     - core_clk
     - Scan shift enable. Hold low in functional use.
   * - test_mode
     - in
     - static
     - Test mode. Hold low in functional use.
   * - irq
     - out
     - core_clk
     - High while any enabled event is pending.
   * - bist_done
     - out
     - core_clk
     - The last BIST has finished.
   * - bist_fail
     - out
     - core_clk
     - The last BIST found a faulty memory.
   * - core_clk
     - in
     - own
     - Core clock.
   * - rst_n
     - in
     - async
     - Chip reset, active low.

Line and swath syncs are synchronized inside the chip. A sync pulse must be high
and then low for at least two cycles each.

Clocks
~~~~~~

The chip comes in two speed grades from the same die. They differ only in the
core clock and the span clock that is divided from it. Every limit that is
counted in cycles is the same in both grades.

.. list-table::
   :header-rows: 1

   * - Clock
     - Standard grade, rss_chip
     - Speed grade, rss_chip_133
   * - core_clk
     - 116 MHz (8.62 ns)
     - 133 MHz (7.5 ns)
   * - span_clk
     - 58 MHz (17.24 ns)
     - 66.7 MHz (15.0 ns)

Figure port
-----------

The host sends words on fig_data with fig_valid, timed to fig_clk. A word is
transferred at a rising edge of fig_clk at which fig_valid is high and
fig_ready was high during the cycle before that edge, that is, at a rising
edge where both pins were sampled high. When fig_ready is low the host must
hold its word. The chip can take one word every fig_clk cycle.

fig_ready is low while rst_n is low, while the figure port or the engine is in
soft reset, during BIST, and during the 512-cycle bucket sweep that follows
rst_n, an engine reset and BIST. It also falls when the input FIFO of 32 words
is nearly full. A trapezoid that must wait for its band (see `Bands and
swaths`_) stops the FIFO, and fig_ready falls soon after.

Trapezoid
~~~~~~~~~

A trapezoid is exactly seven words, in this order.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15:12
     - Start code, 1010 (hex A).
   * - 0
     - 11:10
     - Swath tag: the swath number modulo 4.
   * - 0
     - 9:0
     - Reserved, write 0.
   * - 1
     - 15:0
     - First line, y_first.
   * - 2
     - 15:0
     - Last line, y_last.
   * - 3
     - 14:0
     - Left x on the first line, x_left (bit 15 reserved, 0).
   * - 4
     - 14:0
     - Right x on the first line, x_right (bit 15 reserved, 0).
   * - 5
     - 15:0
     - Left slope, slope_left, two's complement with 11 fraction bits.
   * - 6
     - 15:0
     - Right slope, slope_right, same format.

The trapezoid covers lines y_first to y_last, both included. On line y its left
edge lies at

    xl(y) = x_left + (y - y_first) * slope_left

and its right edge at xr(y), likewise. Both are exact in fixed point with 11
fraction bits, and the chip computes them without rounding. A slope lies
between -16 and +16 pixels a line. The host must send trapezoids that do not
overlap and whose left edge never lies right of the right edge, and must keep
every edge of a trapezoid at x of 0 or more and below 32,768 on the lines that
it covers. Eleven fraction bits keep the stepped edge
within 1/8 pixel of the ideal edge over 512 lines.

If the word that should start a trapezoid does not carry the start code, the
chip discards it, sets FRAMING, and tries the next word.

Pixel coverage
~~~~~~~~~~~~~~

On line y a trapezoid covers the pixels from floor(xl(y)) up to, but not
including, floor(xr(y)). Negative x counts as 0, and x of 32,768 or more
counts as 32,767. A trapezoid that covers no pixel on a line adds nothing on
that line.

Bands and swaths
----------------

Lines are grouped into bands of 512 (band b holds lines 512b to 512b + 511 of
its swath). The chip holds two bands. It fills one with trapezoids while it
prints from the other, so the host must send trapezoids in band order. The
band of a trapezoid is that of its first line.

Swath settings
~~~~~~~~~~~~~~

Four registers set the geometry of every swath of a job: SWATH_LINES (lines in
a swath), SWATH_LEFT (left stitch line of swath 0), SWATH_WIDTH and
OVERLAP_WIDTH. Swath s spans

    left(s) = SWATH_LEFT + s * (SWATH_WIDTH - OVERLAP_WIDTH)
    right(s) = left(s) + SWATH_WIDTH

and its overlap zones are [left(s), left(s) + OVERLAP_WIDTH) and
[right(s) - OVERLAP_WIDTH, right(s)). The right overlap zone of swath s is the
left overlap zone of swath s + 1. The chip computes left(s) and right(s) in 16
bits, so both must stay below 65,536. Swath numbers count from 0 after rst_n, an
engine reset or BIST. Write these registers while the engine is in reset (or
right after it, before the first trapezoid). A write at another time takes
effect in the next cycle for every unit, so the records of the swaths in
progress are then undefined.

Binning
~~~~~~~

For each trapezoid the chip takes the smallest and largest pixel that it covers
on any of its lines, min_x = floor(min(xl(y_first), xl(y_last))) and
max_x = floor(max(xr(y_first), xr(y_last))), and checks them against the swath
being filled (s):

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
   * - y_last < y_first, x_left > x_right, or y_first >= SWATH_LINES
     - Rejected, OUTSIDE set.
   * - max_x <= left(s)
     - Rejected, OUTSIDE set.
   * - max_x > left(s) and min_x < right(s)
     - Binned: its two edges are linked into the bucket of line y_first.
   * - max_x > right(s) - OVERLAP_WIDTH
     - Copied to the stitch list for swath s + 1 (also when binned).

A trapezoid whose swath tag names an earlier swath, or which names the swath
being filled with a band older than the band being filled, is LATE. It is
dropped whole, neither binned nor copied, and sets LATE. The OUTSIDE checks of
the first row come before this one. A trapezoid that fails the first row of the
binning table is rejected at once, without waiting.

A trapezoid that would be binned is rejected from binning instead, and the
matching event set, when:

.. list-table::
   :header-rows: 1

   * - Case
     - Event
   * - Line y_first already has 4 x G new edges (2G trapezoids).
     - LINE_LIMIT
   * - The band already holds 1,024 edges (512 trapezoids).
     - BAND_FULL

When both hold, only LINE_LIMIT is set.

A copy that finds the stitch list full (256 trapezoids) is dropped and sets
STITCH_FULL. Rejection from binning does not stop a copy, and a dropped copy
does not stop binning.

Filling and printing
~~~~~~~~~~~~~~~~~~~~

After rst_n, an engine reset or BIST the chip fills band 0 of swath 0. A
trapezoid for a later band, or whose swath tag is one more than that of the
swath being filled, waits at the head of the input FIFO until its band is being
filled. A tag two or three more (modulo 4) names an earlier swath. The filling band moves on in
these cases only:

.. list-table::
   :header-rows: 1

   * - Event
     - Printed band
     - Filled band
   * - swath_sync
     - Band 0 of the new swath
     - Band 1 of the new swath, or band 0 of the next swath if the swath has
       only one band.
   * - Walk of the last line of a band that is not the swath's last band
     - The next band
     - The band after it, or band 0 of the next swath after the swath's last
       band.
   * - Walk of the swath's last line
     - None
     - Unchanged.

The walk of line y happens before line y's spans are computed. It can happen
as soon as the line sync of line y - 2 has come. The practical rules for the
host are these:

- Send every trapezoid of band 0 of a swath before that swath's swath_sync.
  Transfer its last word at least two fig_clk periods and 128 cycles before
  swath_sync.
- Send swath_sync at least 256 cycles before the first line_sync of the swath.
- Send every trapezoid of band b + 1 before the line sync of line
  512(b + 1) - 3. Transfer its last word at least two fig_clk periods and
  128 cycles before that line sync. Trapezoids for band b + 2 are accepted
  only after that point.
- A swath_sync that arrives before every line of the running swath has been
  computed is ignored and sets SYNC_ERROR. Line syncs before the first
  swath_sync, and those beyond the last line of the swath, are ignored. The
  line sync of a swath's last line is accepted even when the spans of that
  line were computed before it came. A swath_sync that comes before the line
  sync of the running swath's last line drops that line's span records. Its
  end-of-line record may still be sent, with UNDERRUN.

Stitch list
~~~~~~~~~~~

The stitch list keeps copies in the order in which they were made. While band b
of swath s + 1 fills, the chip replays every copy made in swath s whose first
line lies in band b, through the same checks as a trapezoid from the host
(against swath s + 1). A trapezoid from the host for band b goes ahead of the
copies that are still to be replayed. Which of them a line limit, a full band
or a full stitch list rejects is free. Host trapezoids keep their order, and
copies keep theirs. A replayed trapezoid that reaches into
swath s + 2 is copied again. The host never resends it.

The chip checks one trapezoid in 20 cycles, copies included. The swap that
ends the filling of band b waits for the trapezoid being checked, but not for
the copies still to be replayed. Those copies are dropped, and each sets LATE
as it leaves the list, within 8 cycles of the one before. LATE can therefore
be set again up to 2,048 cycles (a full list of 256 copies) after the filling
ends.

Every copy is replayed when each band fills for at least 20 (n + 1) cycles,
where n counts the copies of the band and the host trapezoids of the band that
are not rejected at once. The filling starts and ends at the events in the
table of `Filling and printing`_. Timed at the pins, a band fills at least
from the rising edge of the swath_sync that starts it, or from the end-of-line
record of the line whose walk starts it, until the rising edge of the
swath_sync that ends it, or until the line sync of the line two before the
one whose walk ends it. This matters for band 0 of a swath whose previous
swath has one band or a short last band, because band 0 fills only while that
last band is printed. For example, 192 copies of a one-band swath need 3,860
cycles between the two swath_syncs.

Span port
---------

The chip sends each line as a sequence of records, and each record as two
16-bit words, word 0 first. The host samples span_data and span_valid on the
rising edge of span_clk, and a word is transferred at each rising edge at
which span_valid is high. Words of one record can be separated by cycles with
span_valid low.

.. list-table::
   :header-rows: 1

   * - Record
     - Word
     - Bits
     - Field
   * - Span
     - 0
     - 15
     - 0
   * - Span
     - 0
     - 14:0
     - Start pixel (first pixel of the span).
   * - Span
     - 1
     - 15
     - OVERLAP: the span reaches into an overlap zone.
   * - Span
     - 1
     - 14:0
     - End pixel (first pixel after the span).
   * - End of line
     - 0
     - 15
     - 1
   * - End of line
     - 0
     - 14:0
     - Line number, bits 14:0.
   * - End of line
     - 1
     - 15
     - UNDERRUN: span records of this line were dropped.
   * - End of line
     - 1
     - 14
     - OVERFLOW: edges were dropped after this line.
   * - End of line
     - 1
     - 13:12
     - 0
   * - End of line
     - 1
     - 11:0
     - Number of span records that the chip made for this line.

The chip launches span_data and span_valid one and a half core periods ahead
of the rising edge of span_clk, and the data and the clock leave through the
same pad type. At the pins the data therefore change about half a core period
after each rising edge of span_clk. The valid window below holds at every
corner with 10 pF on each pin:

.. list-table::
   :header-rows: 1

   * - At the pins
     - Standard grade, 58 MHz
     - Speed grade, 66.7 MHz
   * - Launch to the rising edge of span_clk
     - 12.93 ns
     - 11.25 ns
   * - Data valid before the rising edge, at least
     - 7.0 ns
     - 7.0 ns
   * - Data held after the rising edge, at least
     - 1.0 ns
     - 1.0 ns

Spans of a line
~~~~~~~~~~~~~~~

The spans of line y are found as follows:

1. Take the pixel intervals of every binned trapezoid on line y (see `Pixel
   coverage`_), and join intervals that overlap or abut (one ends at the pixel
   where the next begins) into spans.
2. Clip each span to [left(s), right(s)) of the printed swath s. Drop a span
   that is empty after clipping.
3. Set OVERLAP when the clipped span starts below left(s) + OVERLAP_WIDTH or
   ends above right(s) - OVERLAP_WIDTH.
4. Send the spans in increasing x, then the end-of-line record.

The chip carries at most 1,024 edges (512 trapezoids) from one line to the
next. When more than 1,024 edges of line y continue on line y + 1, the chip
keeps the first 1,024 in x order and drops the rest, sets OVERFLOW in the
end-of-line record of line y, and sets the ACTIVE_OVERFLOW event. The spans of
line y itself are complete. Those of the following lines are undefined to the
right of the last edge kept, until the dropped trapezoids end. This holds on a
swath's last line too.

Edges that start at the same x on the same line are ordered by slope, and at
equal slope a right edge comes before a left edge. Two trapezoids that touch at
a point or along an edge therefore never disturb each other.

Line sync and latency
~~~~~~~~~~~~~~~~~~~~~

The chip computes line y + 1 while it sends line y, and the first words of a
line wait in the span FIFO (16 records) until that line's line sync. The first
word of line y reaches the span_data pins at most 24 cycles after the rising
edge of line_sync y at its pin. The first line_sync after swath_sync is line 0.
Word 0 of a span is queued as soon as the chip knows that the span is not empty
after clipping, so a long joined span does not hold up the start of its line.

The port sends 1,024 words a line at most (one word every span_clk cycle). A
line of 480 spans and its end-of-line record take 962 words. All words of a
line must leave before the next line sync. If they do not, the chip finishes
the record in progress, drops the line's remaining span records, sends its
end-of-line record with UNDERRUN set, sets the UNDERRUN event, and then starts
the new line. UNDERRUN and the UNDERRUN event mark dropped span records. The
record in progress and the end-of-line record are always sent, after the next
line sync if need be.

SPI
---

The SPI slave works in mode 0 (clock idle low, data sampled on the rising edge
of spi_sclk), most significant bit first, at up to 20 MHz. spi_cs_n low frames
a transfer. The first byte holds the command: bit 7 is 1 for a read and 0 for a
write, and bits 6:0 give the register address.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Clocks
     - Contents
   * - Write
     - 24
     - Command byte, then 16 data bits. The write happens after the 24th rising
       edge. A frame that ends earlier writes nothing.
   * - Read
     - 32
     - Command byte, 8 turnaround clocks, then 16 data bits on spi_miso.

spi_miso changes after each rising edge of spi_sclk and the host samples it on
the next rising edge. During a read the chip drives data bit 15 after the 16th
rising edge, so the host samples bits 15 to 0 at rising edges 17 to 32.
spi_miso is low at every other time. spi_cs_n high resets the bit counter and
the shift register, so a new frame can start at any time. A write whose 24th
edge has passed is carried out even if spi_cs_n rises right after that edge.

The core takes each request three to four cycles after the rising edge that
completes it (the 8th for a read, the 24th for a write). A write takes effect
in that cycle, and a read returns the register's value in that cycle. core_clk
must run during an access, because a read that the core has not answered by
the 16th rising edge returns 0. Each frame carries one request, which the core
takes long before the next frame can complete its command byte.

Registers
---------

Registers are 16 bits wide. Addresses not listed (0x10 to 0x7F) read 0 and
ignore writes, and so do the bits that a register does not list. R registers
ignore writes, W1C bits are cleared by writing 1, and BIST_CONTROL reads 0.
Reading a register has no side effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - 15:0
     - R
     - 0x5253
     - Chip identifier.
   * - 0x01
     - CONTROL
     - 2:0
     - RW
     - 0x0000
     - Bit 0 FIGURE_RESET, bit 1 ENGINE_RESET, bit 2 SPAN_RESET. A unit stays in
       reset while its bit is 1 (see `Resets`_).
   * - 0x02
     - STATUS
     - 3:0
     - R
     - 0x0004 during the sweep after rst_n, then 0x0001
     - Bit 0 ENGINE_IDLE, bit 1 SWATH_ACTIVE, bit 2 SWEEP_BUSY, bit 3
       BIST_BUSY.
   * - 0x03
     - EVENTS
     - 10:0
     - R, W1C
     - 0x0000
     - Event flags, listed below.
   * - 0x04
     - EVENT_ENABLE
     - 10:0
     - RW
     - 0x0000
     - irq is high while any bit is set in both EVENTS and EVENT_ENABLE.
   * - 0x05
     - SWATH_LINES
     - 15:0
     - RW
     - 0x0200
     - Lines in a swath, 1 to 65,535.
   * - 0x06
     - SWATH_LEFT
     - 14:0
     - RW
     - 0x0000
     - Left stitch line of swath 0.
   * - 0x07
     - SWATH_WIDTH
     - 14:0
     - RW
     - 0x1000
     - Swath width in pixels.
   * - 0x08
     - OVERLAP_WIDTH
     - 14:0
     - RW
     - 0x0040
     - Overlap zone width in pixels. Must be below SWATH_WIDTH.
   * - 0x09
     - LINE_NUMBER
     - 15:0
     - R
     - 0x0000
     - Line released by the last line sync, 0 before the first line sync
       of a swath.
   * - 0x0A
     - SWATH_NUMBER
     - 15:0
     - R
     - 0x0000
     - Number of the swath being printed.
   * - 0x0B
     - BIST_CONTROL
     - 0
     - W
     - 0x0000
     - Writing 1 to bit 0 starts BIST (see `Memory BIST`_).
   * - 0x0C
     - BIST_STATUS
     - 2:0
     - R
     - 0x0000
     - Bit 0 DONE, bit 1 FAIL, bit 2 BUSY.
   * - 0x0D
     - BIST_FAIL_MAP
     - 10:0
     - R
     - 0x0000
     - One fail bit a memory (see `Memory BIST`_).
   * - 0x0E
     - GROUP_WIDTH
     - 15:0
     - R
     - 0x0008
     - Group width G of the sorting network.
   * - 0x0F
     - SCRATCH
     - 15:0
     - RW
     - 0x0000
     - No function. For host tests.

ENGINE_IDLE is 1 while no swath is running, no trapezoid is being assembled,
binned or replayed, the input FIFO is empty, and neither the sweep nor BIST
runs. SWATH_ACTIVE is 1 from a swath_sync until the spans of the swath's last
line have been computed. SWEEP_BUSY is 1 from the start of an engine reset or
BIST until the sweep after it ends, and during the sweep after rst_n. BIST_BUSY
is 1 while BIST runs.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
     - Set when
   * - 0
     - FRAMING
     - A word without the start code was discarded.
   * - 1
     - LATE
     - A trapezoid arrived after its band, or a stitch copy was dropped
       before its replay.
   * - 2
     - LINE_LIMIT
     - A line would exceed 4 x G new edges.
   * - 3
     - BAND_FULL
     - A band would exceed 1,024 edges.
   * - 4
     - STITCH_FULL
     - A stitch copy found the list full.
   * - 5
     - OUTSIDE
     - A trapezoid was malformed or lay left of the swath.
   * - 6
     - ACTIVE_OVERFLOW
     - A line would hold more than 1,024 edges.
   * - 7
     - UNDERRUN
     - Span records of a line were dropped at the next line sync.
   * - 8
     - SYNC_ERROR
     - A swath_sync arrived while a swath was running.
   * - 9
     - BIST_DONE
     - BIST has finished.
   * - 10
     - SWATH_DONE
     - The spans of a swath's last line have been computed.

irq follows EVENTS and EVENT_ENABLE one cycle later.

Host writes that meet the chip's updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host access and the chip's own update can fall into the same cycle. The
outcome is fixed in every case, and no request is queued.

.. list-table::
   :header-rows: 1

   * - Register
     - Chip's update in the same cycle
     - Outcome
     - Testbench
   * - EVENTS
     - An event sets a bit that the host writes 1 to clear.
     - The bit stays set, so no event is lost. Written bits that no event
       sets in that cycle are cleared.
     - same_cycle run, which clears FRAMING and BIST_DONE in the cycle that
       sets BIST_DONE and reads back BIST_DONE alone. The spi run clears
       FRAMING while framing errors go on.
   * - BIST_CONTROL, BIST_STATUS
     - A run ends, and BUSY falls.
     - A start that the core takes while BUSY is 1, in the run's last cycle
       too, is dropped. A start taken in the cycle after BUSY fell begins a
       new run.
     - bist_edges run, with one start taken in the last BUSY cycle and one
       in the cycle after BUSY fell. The bist run writes a second start in
       the middle of a run.
   * - STATUS, LINE_NUMBER, SWATH_NUMBER, BIST_STATUS, BIST_FAIL_MAP, EVENTS
     - The chip changes the value that a read takes.
     - The read returns the value from before the update, and the next read
       shows the new one.
     - same_cycle run, which reads STATUS and BIST_STATUS in the last BUSY
       cycle and the cycle after it, and LINE_NUMBER in the cycle that
       releases a line and the cycle after it. SWATH_NUMBER, BIST_FAIL_MAP
       and EVENTS are not read in the cycle of their update.
   * - CONTROL, EVENT_ENABLE, swath registers, SCRATCH
     - None. BIST holds the engine in reset without changing CONTROL.
     - The write takes effect. A swath register written while a swath runs
       acts on every unit from the next cycle (see `Swath settings`_).
     - spi run, for the values written and read back. The bist_edges run
       writes ENGINE_RESET during a BIST run's march and releases it after
       the march.

Resets
------

Each reset empties what its unit holds. No port accepts a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Seen at the pins
   * - rst_n low
     - Everything, registers included. The SPI slave leaves reset when rst_n
       rises, the core two core_clk cycles later, and the figure port's
       capture and the span pins two cycles of their own clock after that.
       The first rising edge of spi_sclk must come at least 50 ns after rst_n
       rises.
     - fig_ready, span_valid, irq, bist_done, bist_fail and spi_miso low, and
       span_clk high, at once. After release, the sweep runs and fig_ready
       rises about 520 cycles later, provided that fig_clk runs.
   * - FIGURE_RESET
     - The input FIFO and the trapezoid being assembled.
     - fig_ready low. Words offered meanwhile are ignored.
   * - ENGINE_RESET
     - The input FIFO, the trapezoid being assembled, both bands, the stitch
       list, the active list, the line and swath state, the span FIFO. Swath
       numbers restart at 0. The sweep runs after release.
     - fig_ready low until the sweep ends. span_valid low. Line syncs are
       ignored until the next swath_sync. A sync pulse that lies wholly
       inside an engine reset or BIST is ignored.
   * - SPAN_RESET
     - The span FIFO and the span port's state.
     - span_valid low. The engine is never stalled by the port meanwhile, and
       its words are discarded.
   * - spi_cs_n high
     - The SPI bit counter and shift register.
     - A partial frame is dropped.

A FIGURE_RESET or ENGINE_RESET write takes hold of the figure port within two
core_clk cycles and three fig_clk cycles after the core takes the write, and a
BIST start within three core_clk cycles and three fig_clk cycles. fig_ready
falls then, and words transferred before then are cleared with the input FIFO.

The host restarts the figure stream at a trapezoid boundary after FIGURE_RESET
or ENGINE_RESET. The first word accepted after either reset is taken as word 0.

After SPAN_RESET ends, the port waits for the first line whose first word
reaches the span FIFO after the reset, and sends that line from its first
record at its line sync. Words of earlier lines are discarded. The engine keeps
its line count, so the lines that were dropped can be told from the line
numbers in the end-of-line records.

Memory BIST
-----------

Writing 1 to BIST_CONTROL bit 0 starts BIST, whatever the engine is doing. The
start clears BIST_STATUS.DONE, BIST_STATUS.FAIL, BIST_FAIL_MAP, bist_done and
bist_fail, and sets BIST_STATUS.BUSY and STATUS.BIST_BUSY. The chip then runs
these steps:

1. It puts the engine, the figure port and the span port in reset, which ends
   all memory traffic. The input FIFO, a swath in progress, the queued spans
   and the stitch list are lost. fig_ready and span_valid stay low, and line
   syncs are ignored, until the run ends.
2. It runs one March C- pass (up w0, up r0 w1, up r1 w0, down r0 w1, down r1
   w0, up r0) over the 512 words of all eleven memories at once, one operation
   a cycle, 5,120 cycles in all. The background is a checkerboard that
   alternates by bit and by address. Each memory compares its own read data
   and keeps a sticky fail bit.
3. It releases the engine, which then sweeps the bucket heads in 512 cycles.
4. In one cycle it clears BUSY, sets DONE, sets FAIL if any memory failed,
   loads BIST_FAIL_MAP, and drives bist_done high and bist_fail to FAIL. The
   BIST_DONE event is set in the next cycle.

A run that ENGINE_RESET does not hold takes 5,644 cycles from the cycle in
which the core takes the start to the cycle in which bist_done rises: the
5,120 of the march, the 512 of the sweep and 12 between the steps. From the
24th rising edge of the write to bist_done the run must take at most 12,000
cycles. The result holds on the pins and in the registers until the
next BIST start or rst_n. A start while BUSY is 1 is ignored (see `Host writes
that meet the chip's updates`_). While CONTROL.ENGINE_RESET is 1, the run
waits after step 2 with BUSY set, and steps 3 and 4 follow once ENGINE_RESET
is written 0.

After the run the chip is in the state that an engine reset leaves. It fills
band 0 of swath 0, swath numbers restart at 0, and the registers keep the
values that the host wrote.

.. list-table::
   :header-rows: 1

   * - BIST_FAIL_MAP bit
     - Memory
     - Macro instance
   * - 0 to 3
     - Edge store banks 0 to 3
     - u_core/u_edge_store/u_bank_0/u_macro to u_bank_3
   * - 4, 5
     - Bucket heads 0 and 1
     - u_core/u_bucket_heads/u_bank_0/u_macro, u_bank_1
   * - 6 to 9
     - Active list banks 0 to 3
     - u_core/u_active_list/u_bank_0/u_macro to u_bank_3
   * - 10
     - Stitch list
     - u_core/u_stitch_list/u_bank_0/u_macro

Scan
----

Eight scan chains shift on core_clk while test_mode and scan_en are high. In
test mode every register is clocked by core_clk and every reset comes from
rst_n, so rst_n low clears every register. Chain i takes scan-in from
fig_data[i] and gives scan-out on span_data[i], which carries the chain while
test_mode is high. The shift clock is 25 MHz at most, and one core_clk pulse
with scan_en low captures. The chain lengths, the tester timing and the
procedure are given in the Integration notes, section Scan.

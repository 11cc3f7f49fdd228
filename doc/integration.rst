Integration notes
=================

rss_chip is a complete die with its pad ring and seal ring, so you integrate it
on a board and in a tester rather than in a larger chip. The pins and registers
are specified in the document Madaripuro-RSS interface, and every package pin
is listed in the Bonding list.

Pads and supplies
-----------------

.. list-table::
   :header-rows: 1

   * - Pads
     - Cell
     - Count
     - Board load
   * - Inputs
     - sg13g2_IOPadIn
     - 27
     -
   * - span_data, span_valid, span_clk
     - sg13g2_IOPadOut30mA
     - 18
     - 10 pF each
   * - fig_ready, spi_miso, irq, bist_done, bist_fail
     - sg13g2_IOPadOut16mA
     - 5
     - 10 pF each
   * - Core supply (VDD, VSS)
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 16
     -
   * - I/O supply (IOVDD, IOVSS)
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 16
     -

Each side has two core pairs and two I/O pairs. The core runs at 1.2 V (1.08 V
to 1.32 V) and the pads at 3.3 V (3.0 V to 3.6 V). The timing of every output
is signed off with 10 pF on its pin, so keep every board load at 10 pF or
less. That load is above the capacitance limit of the pads' timing models but
inside their delay tables, which reach 15 pF for the 16 mA pads and 30 pF for
the 30 mA pads. Input timing assumes the edge rate of the kit's sg13g2_buf_8 at
each pin. The
southeast corner of the core, 300 x 300 um, is left free of cells and of
Metal1 to Metal5 for the process and temperature monitor.

Speed grades
------------

One die serves two speed grades. Its layout is closed at the speed grade's
7.5 ns and signed off under both grades, which differ only in the core clock
and the span clock divided from it. Port budgets and every count of cycles
are the same in both.

.. list-table::
   :header-rows: 1

   * - Clock
     - Standard grade, rss_chip
     - Speed grade, rss_chip_133
   * - core_clk, functional and BIST
     - 116 MHz (8.62 ns)
     - 133 MHz (7.5 ns)
   * - core_clk, scan shift
     - 25 MHz (40 ns) at most
     - 25 MHz (40 ns) at most
   * - span_clk
     - 58 MHz (17.24 ns)
     - 66.7 MHz (15.0 ns)
   * - fig_clk
     - 100 MHz at most
     - 100 MHz at most
   * - spi_sclk
     - 20 MHz at most
     - 20 MHz at most

You pick the grade when you run the sign-off. ``make signoff GRADE=133``, the
default, signs off the speed grade with ``signoff/rss_chip_133.toml`` and
writes its results to ``build/signoff/rss_chip_133``. ``make signoff
GRADE=116`` signs off the standard grade with ``signoff/rss_chip.toml`` into
``build/signoff/rss_chip``. Synthesis and the layout stages use 7.5 ns in
both cases, so the second grade's sign-off does not rebuild the layout.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Budget
   * - fig_data, fig_valid
     - fig_clk rising
     - Input delay 1.5 ns min, 5.0 ns max
   * - fig_ready
     - fig_clk rising
     - Output delay 0 ns min, 2.0 ns max
   * - span_data, span_valid
     - span_clk rising (at the pin)
     - Output delay -1.0 ns min, 7.0 ns max
   * - spi_mosi, spi_cs_n
     - spi_sclk falling
     - Input delay 0 ns min, 20 ns max
   * - spi_miso
     - spi_sclk rising
     - Output delay 0 ns min, 20 ns max
   * - irq, bist_done, bist_fail
     - core_clk rising
     - Output delay 0 ns
   * - line_sync, swath_sync, rst_n
     - none
     - Asynchronous, synchronized on chip
   * - scan_en, test_mode
     - none
     - Held low in functional use

span_clk is core_clk divided by two. Its rising edge leaves the chip one and
a half core periods after the span data launch, and the data and the clock
pass the same 30 mA pad type. The receiver therefore sees the data change
about half a core period after each rising edge of span_clk, and sign-off
holds the window at its pins in both grades:

.. list-table::
   :header-rows: 1

   * - Span port
     - Standard grade, 58 MHz
     - Speed grade, 66.7 MHz
   * - span_clk period
     - 17.24 ns
     - 15.0 ns
   * - Launch to the rising edge of span_clk
     - 12.93 ns
     - 11.25 ns
   * - Data valid before the rising edge, at least
     - 7.0 ns
     - 7.0 ns
   * - Data held after the rising edge, at least
     - 1.0 ns
     - 1.0 ns
   * - Left to the chip's own paths, setup and hold
     - 5.93 ns, 3.31 ns
     - 4.25 ns, 2.75 ns

Power and IR drop
-----------------

The figures below come from run 33, the sign-off runs of release 3.2's
layout under both grades' configurations, on the layout that both grades
share. Power is taken at the typical corner (1.20 V, 25 C) from the
switching activity of one testbench run at the grade's core clock, averaged
over the whole run. The static IR drop is computed for that power with ideal
supplies at the core supply pads, against a limit of 3% on each rail.

.. list-table::
   :header-rows: 1

   * - Case
     - Grade
     - Workload length
     - Power
     - Drop on VDD
     - Drop on VSS
   * - Functional, mode func
     - 116 MHz
     - 830 us
     - 34.9 mW
     - 0.16% (1.9 mV)
     - 0.11% (1.3 mV)
   * - Functional, mode func
     - 133 MHz
     - 724 us
     - 39.8 mW
     - 0.18% (2.1 mV)
     - 0.12% (1.4 mV)
   * - BIST, mode bist, all eleven macros active
     - 116 MHz
     - 737 us
     - 43.8 mW
     - 0.21% (2.5 mV)
     - 0.14% (1.7 mV)
   * - BIST, mode bist, all eleven macros active
     - 133 MHz
     - 649 us
     - 49.8 mW
     - 0.24% (2.9 mV)
     - 0.16% (1.9 mV)

The functional workload is the testbench run workload: one swath of 41 lines
with a line sync every 2,048 cycles, which rises to 480 spans a line over its
first 30 lines, with the loading of the trapezoids. The BIST workload is the
testbench run bist: BIST from idle, a swath of 128 lines, 40 lines of the next
swath, BIST in mid-line, and a swath of 64 lines, of which the two BIST runs
take about 97 us at 116 MHz. Of the functional figures, 15.1 mW at 116 MHz
and 17.3 mW at 133 MHz are the output pads switching the 10 pF board load,
most of it on span_clk.

Both figures are averages over their run, so no figure is given for a BIST
run alone. Glitch power is left out, since the activity comes from a simulation
without cell delays. The current of the pads themselves and the IOVDD and
IOVSS rails are not analysed, and no power figure exists for the slow or fast
corner.

Start-up
--------

1. Run core_clk and fig_clk, hold test_mode and scan_en low, and hold rst_n
   low for at least four core_clk cycles. fig_ready needs fig_clk to leave
   reset.
2. Release rst_n. Start the first SPI frame at least 50 ns later, so that the
   first rising edge of spi_sclk comes after every SPI register has left
   reset. The bucket sweep takes 512 cycles, after which fig_ready rises.
3. Read ID (0x5253) to check the SPI link. Write SWATH_LINES, SWATH_LEFT,
   SWATH_WIDTH and OVERLAP_WIDTH, and EVENT_ENABLE for the events that should
   raise irq.
4. Send band 0 of swath 0, then swath_sync, then at least 256 cycles later the
   first line_sync.

Memory BIST
-----------

BIST runs at the grade's functional core_clk (116 or 133 MHz) with test_mode
and scan_en low. It resets the engine at once, so run it between jobs.

1. Check that CONTROL.ENGINE_RESET is 0. While it is 1, the run stops after
   the march and finishes only when ENGINE_RESET is written 0.
2. Write 0x0001 to BIST_CONTROL. The SPI frame is 24 clocks of 0x0B 0x00 0x01,
   most significant bit first. bist_done and bist_fail fall within eight
   cycles, and BIST_STATUS reads 0x0004.
3. Wait for bist_done to rise, or poll BIST_STATUS until DONE is 1. The
   core takes the start three to four cycles after the 24th rising edge of
   spi_sclk, and the run takes 5,644 cycles from there, from idle or in
   mid-traffic: bist_done rises 5,647 to 5,648 cycles (48.7 us at 116 MHz)
   after that edge. The limit is 12,000 cycles.
4. Read the result from the pins or the registers, as the table below shows.
   bist_done and bist_fail change in the same cycle. BIST_FAIL_MAP names the
   failing memories (Madaripuro-RSS interface, Memory BIST). The BIST_DONE
   event is set in the next cycle, and you clear it by writing 0x0200 to
   EVENTS.
5. Restart the job from band 0 of swath 0 and a swath_sync. The engine is in
   the state that an engine reset leaves, and the swath registers keep their
   values.

.. list-table::
   :header-rows: 1

   * - State
     - bist_done
     - bist_fail
     - BIST_STATUS
     - BIST_FAIL_MAP
   * - No run since rst_n
     - 0
     - 0
     - 0x0000
     - 0x0000
   * - Running
     - 0
     - 0
     - 0x0004
     - 0x0000
   * - Passed
     - 1
     - 0
     - 0x0001
     - 0x0000
   * - Failed
     - 1
     - 1
     - 0x0003
     - One bit for each failing memory

The march is March C- over the 512 words of all eleven memories at once, with
a checkerboard background. Before it, the engine, the figure port and the span
port are held in reset, so the input FIFO, the swath in progress, the queued
spans and the stitch list are lost, and fig_ready and span_valid stay low.
After it, the engine leaves reset and sweeps the bucket heads, and only then
are the result and bist_done given.

Scan
----

Eight chains shift on core_clk while test_mode and scan_en are high. In test
mode every register takes core_clk through a test clock mux, every reset comes
from rst_n, and every clock gate passes the clock while scan_en is high. Chain
i takes scan-in from fig_data[i] and gives scan-out on span_data[i].

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan-in (pin)
     - Scan-out (pin)
     - Flip-flops
     - Shift cycles
   * - 0
     - fig_data[0] (27)
     - span_data[0] (54)
     - 1,039
     - 1,039
   * - 1
     - fig_data[1] (26)
     - span_data[1] (55)
     - 1,046
     - 1,046
   * - 2
     - fig_data[2] (25)
     - span_data[2] (56)
     - 1,044
     - 1,044
   * - 3
     - fig_data[3] (24)
     - span_data[3] (57)
     - 1,045
     - 1,044
   * - 4
     - fig_data[4] (23)
     - span_data[4] (58)
     - 1,046
     - 1,046
   * - 5
     - fig_data[5] (22)
     - span_data[5] (59)
     - 1,045
     - 1,045
   * - 6
     - fig_data[6] (21)
     - span_data[6] (60)
     - 1,046
     - 1,046
   * - 7
     - fig_data[7] (20)
     - span_data[7] (61)
     - 1,046
     - 1,046

The lengths were traced from the routed layout of run 33, and the scan
simulation of its routed netlist shifted a stream through every chain
and through a capture. A bit that you drive in one tester cycle appears at the
strobe of the cycle that comes the chain's shift cycles later. Lockup latches
between clock trees add no cycle. Chain 3 starts at the falling-edge flip-flop
that forwards span_clk, which takes its bit in the same tester cycle as the
flip-flop behind it, so the chain has one flip-flop more than it has shift
cycles. The chains are stitched again at every placement, so take the lengths
from the layout that you test.

1. Set test_mode high and scan_en high, and hold rst_n high for the whole
   test, because rst_n low clears every register in test mode. Hold fig_clk
   and spi_sclk low, since the test clock muxes leave them unused.
2. Shift with core_clk at 25 MHz at most (40 ns). Drive the scan-in pins,
   scan_en and every other input from 8 to 12 ns after each rising edge of
   core_clk at its pin, and strobe span_data[7:0] and every other output 5 ns
   before the next rising edge. An earlier drive would race the clock tree,
   whose insertion delay is over 3 ns at the slow corner. Every chain is
   loaded after 1,046 cycles.
3. Capture with one tester cycle in which scan_en is low. Keep test_mode and
   rst_n high and the other inputs at their pattern values, and keep the
   40 ns period, because the capture paths are timed at the shift clock only.
4. Set scan_en high again and shift the capture out while the next pattern
   goes in.
5. After the test, set test_mode low and start up as above. Every register and
   every SRAM then holds test data.

The enable, write and address registers of the SRAMs sit in the chains, so the
shift reads and writes the macros at random. Model the macros' outputs as
unknown when you generate patterns. The scan simulation of run 33 captured 160
of its 8,356 bits as unknown.

Spare cells and metal-only ECOs
-------------------------------

Release 1.1 carries 82 clusters of spare cells for a fix after tape-out: 74
on a 180 x 150 um grid over the logic channels and two at each of the merge,
group buffer, stepper and span emitter. None lies over a macro or in the
monitor corner. Each cluster has two NAND2, two NOR2, two inverters, a MUX2,
an AND-OR-invert, a drive-4 buffer and a scan flip-flop with reset, all with
inputs tied and outputs open. The design plan gives their names and how a
spare flip-flop takes a clock, and ``build/flow/3_place.spares`` lists every
one with its cell.

A metal-only ECO connects spares and moves loads onto their outputs, and
changes no cell, place or fill on the base layers, so only metal and via
masks are renewed. You make one as follows:

1. Write a change list ``eco/NN_name.eco`` (format in the ECO guide,
   ``eco/README.rst``), naming spares and nets of the routed base.
2. Run ``make eco``. The stage checks every line against the base, times the
   base on sign-off's extraction, makes the edits, reroutes the touched nets
   on Metal1 to Metal5, and stops if any cell moved or any rule of the list
   was broken.
3. Run ``make signoff``, which signs off the ECO variant with
   ``signoff/rss_chip_eco.toml``. Its frozen check compares the layout with
   the base's DEF: the same cells in the same places, the same pins and
   outline, and TopVia1 to TopMetal2 unchanged. The equivalence check compares
   the ECO netlist with the synthesized netlist, which a functional change
   must replace by the resynthesized RTL.

Release 1.1 is such an ECO on the 1.1 base: the drive-4 spare of cluster
x03_y14 drives the base's worst setup path in place of a drive-1 buffer
(run 13). Release 1.2 adds a second list, in which the drive-4 spare of
cluster x04_y14 takes the load of another drive-1 buffer that the fill could
push over its load limit (runs 15 and 16).

Hand-off views
--------------

The views that go to package, board and test (GDS, abstract, netlist,
parasitics, timing models and constraints) are described in the document
Hand-off views.

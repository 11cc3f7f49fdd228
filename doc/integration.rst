Integration notes
=================

rss_chip is a complete die with its pad ring and seal ring, so you integrate it
on a board and in a tester rather than in a larger chip. These notes give the
package, the pad timing, the start-up sequence and the BIST and scan
procedures. The pins and registers themselves are specified in the interface
document (Madaripuro-RSS interface), and the package pins in the bonding list.

Pads and supplies
-----------------

.. list-table::
   :header-rows: 1

   * - Pads
     - Cell
     - Count
   * - Inputs
     - sg13g2_IOPadIn
     - 27
   * - span_data, span_valid, span_clk
     - sg13g2_IOPadOut30mA
     - 18
   * - fig_ready, spi_miso, irq, bist_done, bist_fail
     - sg13g2_IOPadOut16mA
     - 5
   * - Core supply (VDD, VSS)
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 16
   * - I/O supply (IOVDD, IOVSS)
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 16

Each side has two core pairs and two I/O pairs. The core runs at 1.2 V
(1.08 V to 1.32 V) and the pads at 3.3 V. Every output is timed into a 10 pF
board load. The southeast corner of the core, 300 x 300 um, is left free of
cells and of Metal1 to Metal5 for the process and temperature monitor.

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
     - core_clk
     - Output delay 0 ns
   * - line_sync, swath_sync
     - none
     - Asynchronous, synchronized on chip

span_clk is core_clk divided by two and leaves the chip 1.5 core periods after
the span data launch, so that the head's 7.0 ns setup and 1.0 ns hold both
have margin.

Start-up
--------

1. Hold rst_n low for at least four core_clk cycles with core_clk running.
2. Release rst_n. The bucket sweep takes 512 cycles, after which fig_ready
   rises.
3. Write SWATH_LINES, SWATH_LEFT, SWATH_WIDTH and OVERLAP_WIDTH, and
   EVENT_ENABLE for the events that should raise irq.
4. Send band 0 of swath 0, then swath_sync, then at least 256 cycles later the
   first line_sync.

Memory BIST
-----------

1. Write 0x0001 to BIST_CONTROL (address 0x0B). The chip resets the engine at
   once, so do this between jobs.
2. Wait for bist_done to rise, or poll BIST_STATUS until DONE is 1. The run
   takes about 5,650 cycles.
3. Read bist_fail or BIST_STATUS.FAIL. If it is 1, BIST_FAIL_MAP names the
   faulty memories.
4. Rewrite the swath registers if needed and restart the job with band 0 of
   swath 0.

The march is March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up r0) over 512 words of all eleven memories at once, with a checkerboard
background that alternates by bit and by address.

Scan
----

.. list-table::
   :header-rows: 1

   * - Step
     - test_mode
     - scan_en
     - core_clk
   * - Shift in
     - 1
     - 1
     - 25 MHz at most, for the chain length
   * - Capture
     - 1
     - 0
     - One pulse
   * - Shift out
     - 1
     - 1
     - As shift in

Hold rst_n high during shift and capture. In test mode every register is
clocked by core_clk and every reset comes from rst_n, so pulsing rst_n low
resets the whole chip. Chain i enters at fig_data[i] and leaves at
span_data[i]. Drive every input, scan-in included, from 8 to 12 ns after a
rising edge of core_clk, and sample the outputs 5 ns before the next one. An
earlier drive races the clock tree, whose insertion delay is over 3 ns at the
slow corner.

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Flip-flops
     - 1019
     - 1019
     - 1019
     - 1020
     - 1019
     - 1019
     - 1019
     - 1020
   * - Shift cycles
     - 1019
     - 1019
     - 1019
     - 1019
     - 1019
     - 1019
     - 1019
     - 1020

The figures come from the placed layout of run 2 and are traced from the
layout by scripts/scan_chains.tcl. Lockup latches add no cycle. Chain 3 starts
at span_clock_forward, the only falling-edge flip-flop, which captures within
the same tester cycle as the flip-flop behind it, so it adds a flip-flop but no
cycle.

Hand-off views
--------------

The views that go to package, board and test (GDS, abstract, netlist,
parasitics, timing models and constraints) are described in the document
Hand-off views.

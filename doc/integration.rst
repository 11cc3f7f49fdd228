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

``make handoff`` writes the views of the last layout stage into
``build/handoff`` and then checks them. The abstract, the timing models and
the parasitics carry the chip's 50 signal ports under the names of the
netlist. A view is rewritten only when the content of its database,
constraints or script changes.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - How it is made
     - Corner
   * - rss_chip.gds
     - Layout with seal ring and metal fill
     - Copy of the GDS that ``make gds`` merges from the final DEF
     -
   * - rss_chip.lef
     - Abstract: outline, signal and supply pins, obstructions by layer
     - Abstract writer of the router, on the final database
     -
   * - rss_chip.v
     - Routed netlist without physical-only cells
     - Netlist writer of the router, on the final database
     -
   * - rss_chip_<corner>.spef
     - Parasitics of every routed net
     - Extraction of the final database with the flow platform's rules
       (``platforms/ihp-sg13g2/rcx_patterns.rules``)
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   * - rss_chip_<corner>.lib
     - Timing model of the chip as one cell, functional mode
     - Timing-model writer, in a session that loads only that corner's
       libraries and SPEF
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   * - rss_chip_func.sdc, rss_chip_shift.sdc, rss_chip_bist.sdc
     - Constraints of each mode after the clock tree
     - Written by the timer after it has read the mode's constraints with
       propagated clocks
     -

Each corner takes the kit libraries below.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - Pads
     - SRAMs
   * - slow_1p08V_125C
     - slow_1p08V_125C
     - slow_1p08V_3p0V_125C
     - slow_1p08V_125C
   * - typ_1p20V_25C
     - typ_1p20V_25C
     - typ_1p2V_3p3V_25C
     - typ_1p20V_25C
   * - fast_1p32V_m40C
     - fast_1p32V_m40C
     - fast_1p32V_3p6V_m40C
     - fast_1p32V_m55C

The flow platform has a single, nominal extraction rule set. All three SPEF
files are therefore extracted with the same rules, each in its corner's own
session, and every net has the same total capacitance in all three. The slow
and fast views thus carry nominal wires rather than maximum and minimum RC,
and only the cell libraries differ between the corners.

The timing models are written one corner at a time, because with several
corners in one session a generated clock's latency mixes them and the fast
model would hide hold misses. They are written from a copy of the functional
constraints without the board's set_driving_cell, so that each arc starts at
the transition that you apply at the pin. The writer leaves out exceptions
that use -to or -through, which here are those between clocks at the domain
crossings, so the models can be tighter than the chip. The models give IOVDD
the core voltage in their voltage maps, while the pads run at 3.0 V (slow),
3.3 V (typical) and 3.6 V (fast).

The SDC files name every port and pin one by one, with set_propagated_clock
on each clock, and include the board's drive, load and derates. Use them with
rss_chip.v, whose flat instance names they follow. The netlist leaves out the
fillers, decaps, pad fillers, corner cells, bond pads and antenna diodes. The
SPEF files still name the bond pads and antenna diodes, so a timer that reads
them with rss_chip.v warns about those nodes. It keeps each net's capacitance,
and the worst slack of each clock read this way at the typical corner was
within 3 ps of the slack on the routed database.

The check reads the ports from rss_chip.v and fails if a Liberty, LEF or SPEF
view lacks one of them or gives it another direction, if an SDC file names a
port that does not exist, if the GDS has another top cell, or if the netlist
holds a physical-only cell. ``make handoff-case`` runs it on a timing model
without spi_miso (``tests/cases/handoff_lib_without_spi_miso.lib``), which must
fail.

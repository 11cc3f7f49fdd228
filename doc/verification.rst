Verification
============

The chip is verified at its pads by one self-checking testbench,
``tb/rss_chip_tb.sv``, against the reference model of
``model/rss_model_pkg.sv``. The sign-off command runs it on the RTL, on the
synthesized netlist and on the routed netlist, and measures its coverage and
the share of planted faults (mutants) that it catches. Two small benches of
the project check what sign-off does not run: ``tb/rss_chip_scan_tb.sv``
shifts a stream through every scan chain, and ``tb/rss_chip_xcheck_tb.sv``
looks for unknown control outputs after reset in four-state simulation.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - workload
     - A full swath at 480 spans a line, with the latency from line_sync to
       the first span word.
   * - geometry
     - Touching corners, apex triangles, abutting and clipped openings,
       stitched spans, and one long joined span after a full line.
   * - bands
     - Every band of two swaths, stitched copies, a trapezoid for a band
       already swapped out, and a 1,000-line swath with the next one.
   * - limits
     - Line limit, framing, outside and sync errors, full bands and stitch
       list, active-list overflow and underrun.
   * - spi
     - Reset values, writable and read-only registers, event clearing and
       irq, cut-short frames, and a transfer right after rst_n.
   * - resets
     - rst_n and each soft reset alone in mid-traffic, the pin levels 1 ns
       after rst_n falls, and an access in the first cycle after each reset.
   * - span_reset
     - SPAN_RESET alone, and the restart of the span port.
   * - bist
     - March C- over all eleven macros, result on pads and in the registers.
   * - random, seeds 1 and 2
     - Random trapezoids, against the model.

Results
-------

The figures below come from the CI run of commit 7a6234e
(``make bench``).

.. list-table::
   :header-rows: 1

   * - Measure
     - Bar
     - Result
   * - Bench runs passing on the RTL
     - all
     - 10 of 10, 19 s of simulation
   * - Lines reached
     - 90%
     - 98.3%
   * - Branches reached
     - 90%
     - 97.0%
   * - Mutants caught, all modules
     - 26 of 30
     - 27 of 30
   * - Mutants caught, control logic
     - 14 of 20
     - 19 of 20

Surviving mutants
-----------------

Each survivor was run by hand on all ten runs with every output pin logged.
None of the four changes any pin against the unchanged RTL, so none has a
test yet.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no pin shows it
   * - 11
     - The stepper's order clamp on previous_valid is off.
     - The clamp acts only when a stepped edge passes the one before it,
       which trapezoids that keep to the interface never cause.
   * - 22
     - The figure read-side reset synchronizer releases one cycle early.
     - A word needs at least five fig_clk edges after that release to reach
       the core side.
   * - 26
     - The span clock mux passes core_clk in functional mode.
     - The span holding register loads every other core cycle, so the pin
       registers give the same waveform. The fault breaks timing and scan,
       which the RTL bench does not see.
   * - 97
     - The merge's stale_second register has no reset.
     - Every reset lasts at least two core_clk edges, and pass_start
       overwrites the register before the merge reads it.

Known weaknesses
----------------

- Trapezoids whose left edge crosses the right edge, or edges of two
  trapezoids that cross inside one pixel, make the RTL and the model disagree
  by up to 2 pixels. The interface forbids both, and no run sends them.
- The bench judges span words only from 1 ns after rst_n first falls, because
  a netlist starts from random register values.
- The resets run catches a span_clk forward register without its
  asynchronous clear every time. The spi run catches it only because of
  where its reset happens to fall.

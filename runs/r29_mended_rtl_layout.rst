Run 29: layout of the mended and clock-gated RTL
================================================

This is the first full sign-off of release 3.0's layout: the clock-gated RTL
of run 27 with the four mends of run 28 (span port line order, soft resets
at the pins, the walk at G = 16, the swap during a stitch replay), the
clamps of the soft resets' clear-arc paths, and the tree stage holding every
clock gate from repair.

What ran
--------

A clean checkout of 143059b, with ``build/`` an empty folder under
``/var/cache``, ran ``make signoff-grades THREADS=8 RECORD=1``. It made the
layout once at eight threads, whose DEF came out byte for byte the same as
that of an earlier checkout of d703dc7 (same layout inputs), and then the
whole sign-off and every project step of the speed grade. To save time, the
standard grade's sign-off run was started by hand beside the speed grade's
project steps, in the same folder, as ``make signoff-run GRADE=116
KEEP_LAYOUT=1 THREADS=7 RECORD=1``, and the call was stopped before it
reached its own run of that grade, during the speed grade's last step
(``eco-case``), which was then run again by hand (``make eco-case
GRADE=133 KEEP_LAYOUT=1``). The standard grade's project steps did not
run.

An earlier clean checkout of d703dc7 failed sign-off's crossing check (the
figure reset's new way into the fig_clk domain had no entry, and the reset
entry still named the soft resets) and its fault check (the fault of a sweep
hidden in reset no longer failed the bench once the BIST sequencer took the
engine reset beside sweep_busy). 8c862f5 and 143059b mend both; neither
changes a layout input.

Speed grade
-----------

::

   SIGNOFF PASS rss_chip_133: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run 23)
     - Run 29
   * - Setup, worst, slow corner, 7.5 ns
     - +0.236 ns, group buffer to merge
     - +0.560 ns, fig_data[3] to a scan data pin; group buffer to merge
       +0.640 ns
   * - Hold, worst, fast corner
     - +0.115 ns
     - +0.120 ns
   * - Functional power, 133 MHz (target 54.0 mW at most)
     - 60.0 mW
     - 38.9 mW
   * - BIST power, 133 MHz
     - 69.3 mW
     - 49.1 mW
   * - IR drop, functional workload
     - 0.30% (3.6 mV)
     - 0.16% (1.9 mV)
   * - Synthesized cells, registers, cell area
     - 29,740; 868,659 um2
     - 26,913 cells, 8,357 registers; 864,235 um2
   * - Coverage of lines and branches
     - 98.3%, 97.0%
     - 98.4%, 97.4%
   * - Mutants caught (bar 26 of 30), control logic
     - 90%, 95%
     - 26 of 30 (86.7%), 19 of 20 (95%)
   * - core_clk skew, slow corner (``make check-layout``)
     - 0.238 ns
     - 0.252 ns on the rising edge, 0.258 ns on the falling edge (12
       registers); every other clock edge 0.120 ns or less
   * - Leaf-balancing buffers, tree stage and routing stage
     - 674 and 1,694
     - 769 and 138
   * - Hold buffers
     - 1,391
     - 2,284
   * - Flow against sign-off, 148 paths (``make correlate``)
     - within 26 ps
     - within 25 ps (span outputs)
   * - Fill-timing bound (estimate, all fill grounded)
     - setup +0.172 ns, hold +0.110 ns
     - setup +0.493 ns, hold +0.121 ns
   * - Clear-arc paths of the soft resets (``make reset-arcs``)
     - not checked
     - 1,224 endpoints outside their reset, none unclamped

Every project step of the speed grade passed but ``xcheck-routed``, whose
four-state simulation of the RTL left span_valid and span_data unknown while
rst_n was held low from time zero: the span pin domain's reset synchronizer
took rst_n alone as its clear, and span_clk_int stands still in reset, so
the simulation saw no event to clear it. a4c201d clears that synchronizer on
rst_n and again once the core side is clear, and the RTL's four-state check
passes with it, but that commit changes the RTL after this layout, so the
layout of a4c201d has not been made or signed off.

Standard grade
--------------

::

   SIGNOFF PASS rss_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run 23)
     - Run 29
   * - Setup, worst, slow corner, 8.62 ns
     - +1.356 ns
     - +1.355 ns
   * - Hold, worst, fast corner
     - +0.115 ns
     - +0.120 ns
   * - Functional power, 116 MHz (target 47.5 mW at most)
     - 52.8 mW
     - 34.1 mW
   * - IR drop, functional workload, VDD and VSS
     - 0.26% (3.2 mV), 0.19%
     - 0.14% (1.7 mV), 0.10% (1.2 mV)
   * - DRC, LVS
     - 3 of 3, 25 of 25
     - 3 of 3, 25 of 25

Not run or not checked
----------------------

- The standard grade's project steps (worst paths, BIST power, layout
  check, clear-arc check, scan and four-state simulations, fill timing,
  hand-off views and their comparison, ECO cases).
- The release bars of either configuration.
- The layout of a4c201d.

Run 2: first placement
======================

The full netlist of commit 75374a3 (29,778 cells at G = 8) was floorplanned and
placed with ``make place`` on 8 threads. The picture is
``rss_chip_placed.png``.

The floorplan follows the plan. The die is 2,541 x 3,160 um and the core
1,780.32 x 2,396.52 um. The die is 200 um taller than the plan's estimate
because the kit's pad cells carry their 70 um bond pads outside the 180 um
cell, and the seal-ring margin is 70 um. The core width follows from 52.0%
utilization with 8,154 flip-flops counted as scan flip-flops (708,120 um2 of
cells and 1,510,361 um2 of macros in 4,266,572 um2). Every floorplan check
passed: macro orientations and pin sides, row order, row 5 332.6 um above the
core's south edge, the southeast keep-out free of cells and of Metal1 to
Metal5, and signal layers Metal1 to Metal5. The placement checks found no
unconstrained endpoint, no constraint that matches nothing, no illegal macro
and no unconnected supply in func, bist and shift.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization after placement
     - 53.7%
   * - Setup WNS, slow corner, ideal clocks
     - -0.225 ns
   * - Setup TNS
     - -0.367 ns
   * - Global-route estimate
     - 1 overflowing gcell edge
   * - Scan chains
     - 8 chains of 1,019 to 1,020 flip-flops

Two endpoints fail, both by less than the 0.43 ns (5% of the period) that
placement may miss by:

::

  u_core/u_binner/product_right[31]$_DFFE_PN0P_/D   8.01   8.24   -0.23 (VIOLATED)
  span_data[0] (output)                             5.68   5.81   -0.13 (VIOLATED)

The first is one step of the binner's shift-add multiplier, which has a
33-bit add behind a select. The second is the span port's bit 0, which alone
carries the scan-out multiplexer in front of its pad and the first stage of
chain 0. The remaining overflow is two vertical gcells at x = 700 to 760 um,
y = 2,333 um (the west gap of row 1) and one at y = 1,087 um.

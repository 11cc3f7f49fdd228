Run 9: core_clk skew
====================

The plan bounds the registers of each clock edge to 0.3 ns at the slow
corner. Run 5 measured 0.343 ns for the rising edge of core_clk, and the two
different attempts recorded there (a tighter bound for the tree builder, one
more buffer on every capture leaf) did not bring it under. This run finds the
cause, makes a third attempt that changes the tree after it is built, and
adopts it in commit fe185da.

Every variant below ran the layout stages from the same netlist in a scratch
checkout at 4 threads. Spreads are the register arrivals at the slow corner
without the derate, as ``make check-layout`` measures them: "after the tree"
with the placement estimate on ``4_cts.odb``, "routed" with extraction on
``6_finish.odb``. The earliest status, divider and SRAM pins are tapped ahead
on purpose and are left out.

Cause
-----

The run 5 layout spreads its 7,504 core_clk registers from 3.326 to 3.669 ns.
The free branches alone, without any clock gate, already spread from 3.326 to
3.651 ns, so the builder's coarse balance of the gated branches is only part
of the cause. After the tree the same registers spread 0.278 ns. Per leaf, the
routed arrival follows the estimate after the tree (slope 1.05, correlation
0.90), and the rest scatters by 0.026 ns (standard deviation) with extremes of
+/-0.11 ns. The largest excess is on the leaves of the sorting network's
collect gates, whose 48 registers lie along 1,000 um of one channel.

Attempt
-------

After every pin has been hung on the tree, each leaf whose earliest register
comes more than 0.16 ns ahead of the latest register gets a buffer ahead of
its driver, and is measured and delayed again, for up to three rounds. A leaf
whose latest register would then pass the latest of the tree is left alone.
Kept clock gates take the buffer at their clock input. The span divider is
then hung again from the balanced tree.

.. list-table::
   :header-rows: 1

   * - Variant
     - After the tree (ns)
     - Routed (ns)
     - Result
   * - Run 5 layout, no balancing
     - 0.278
     - 0.343
     - reference
   * - A: balance after the hangs, kept gates left out
     -
     - 0.282
     - the seven collar registers behind kept gates became the earliest
   * - B: as A, kept gates included, 479 buffers
     - 0.174
     - 0.234
     - setup +0.395 ns, hold +0.091 ns, clocks fails on the span divider
   * - C: balance before any pin is hung
     -
     - 0.364
     - the later chains load the balanced branches
   * - D: balance between the SRAM pins and the other pins, 981 buffers
     -
     - 0.328
     - the collect leaves came out latest, at 3.777 ns
   * - E: as B, span divider hung again (adopted)
     -
     - 0.233
     - setup +0.380 ns, hold +0.093 ns
   * - E with clock-gate copies allowed
     -
     - 0.320
     - the builder copied no gate and built another tree

Sign-off of B and E (``--only slack,electrical,clocks,constrained``) passed
slack, electrical and constrained. Its clocks check failed one item in shift
mode, where every register is on core_clk:

::

   fail port_skew/shift/slow_1p08V_125C/core_clk: 1.2171 ns (at most 1.2),
     u_core/u_clock_reset/span_divider$_DFF_PN0_/CLK at 1.465, mean 2.683

The span divider leads the core registers on purpose, by its clock-to-output,
the span clock mux and the span tree, so that the span_clk_int registers line
up with core_clk. Run 5 had the same lead with 20 ps to spare. It is now
listed under ``[[timing.offset]]`` with that reason, and clocks then passed
27 of 27 items on layout E.

Result
------

Layout E, the flow of commit fe185da, spreads the core_clk registers from
3.423 to 3.655 ns, 0.233 ns, within the 0.3 ns bound. The 479 ``sg13g2_buf_1``
leaf buffers add about 0.5% to the design area. The whole sign-off of this
flow from a clean checkout is run 10.

This closes the one miss of the project scripts class, the skew bound of
the routed-layout check.

Not done: copies of the clock gates by region, since the builder made none
when allowed to, and a placement of each gate at the centroid of its
registers.

Run 27: first layout of the clock-gated RTL
===========================================

This is the first routed attempt at release 3.0's power. It carries the
changes of run 25's table that were ready: 91 clock gates in the RTL
(Verification, "Clock-gated RTL"), the scan chains ordered from pad to pad
(run 26), and the tree stage's SRAM taps climbing from behind the capture
gates. The core_clk tree is still the tree builder's, balanced as in
release 2.2.

What ran
--------

In a checkout of 19329c2 whose ``rtl/`` and ``flow/4_cts.tcl`` were those of
f5a30eb (every layout input then equal to f5a30eb's):
``make layout THREADS=8``, ``make place equiv gds THREADS=8`` and ``make
picture``. Then, side by side, ``signoff run signoff/rss_chip.toml -D
layout=build/flow/6_finish --only power,slack -j 6`` and the same for
``signoff/rss_chip_133.toml``. Their console output is in ``runs/r27/``.
The first layout call stopped in the tree stage ("no tree net has room for
u_core_u_active_list_u_bank_0_macro"), since the SRAM tap walked up from
the capture register's clock net, which now hangs on a gate; the fix is
f5a30eb, and the second call built the layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run 23)
     - Run 27
     - Target
   * - Functional power, 116 MHz (sign-off's power check)
     - 52.8 mW
     - 34.8 mW
     - 47.5 mW at most
   * - Functional power, 133 MHz (sign-off's power check)
     - 60.0 mW
     - 39.7 mW
     - 54.0 mW at most
   * - Clock group of the power check, 116 MHz
     - 13.2 mW
     - 6.2 mW
     -
   * - Sequential group of the power check, 116 MHz
     - 18.4 mW
     - 7.6 mW
     -
   * - Setup at 7.5 ns, slow corner (sign-off's slack check)
     - +0.236 ns
     - +0.260 ns
     - about +0.2 ns or more
   * - Setup at 8.62 ns, slow corner
     - +1.356 ns
     - +1.380 ns
     - slack >= 0
   * - Hold, fast corner, both grades
     - +0.115 ns
     - +0.115 ns
     - +0.1 ns or more
   * - core_clk registers on the routing stage's extraction (flow)
     - 2.440 to 2.871 ns before balancing
     - 2.543 to 2.792 ns before balancing
     - 0.3 ns span
   * - Leaf-balancing buffers, tree stage and routing stage
     - 674 and 1,694
     - 440 and 0
     - about 100 on the extraction
   * - Tree builder's buffers
     - 2,172
     - 2,295
     -
   * - Hold buffers
     - 1,391
     - 1,244
     -
   * - Clock gates
     - 30
     - 121
     -
   * - Synthesized cells and registers
     - 29,740 and 8,171
     - 26,042 and 8,182
     -
   * - Global-route overflow
     - 66 tracks over the cut capacity, with free tracks
     - 42, with free tracks
     -
   * - Router violations
     - 0
     - 0
     -

Both power targets are met with room: 12.7 mW under at 116 MHz and
14.3 mW under at 133 MHz. The 91 new gates stop registers that ran
on every edge, and the leaf buffers below them with them, so the clock and
sequential groups fell by more than half. With the gated registers off
the balanced leaves, the routed register span is 0.249 ns before any
balancing on the extraction, and the routing stage added no buffer.

.. image:: r27_routed.png
   :width: 400

What was not run
----------------

Only sign-off's power and slack checks ran. The rest of sign-off (mutants,
gate-level simulation, drc, lvs, clocks, IR drop and the others), the BIST
power case, the project's own steps (scan flush, four-state simulation,
layout checks, hand-off views, the ECO stage) and the own skew check did
not run on this layout, so it is no sign-off and no release. The
equivalence of the placed netlist with the RTL passed in ``make equiv``.
The skew above is the routing stage's reading, not the own check's. The
tree is not yet the designed tree of the plan: the tree stage still adds
440 leaf-balancing buffers, and a tree built from trunk and channel taps
was tried in scratch runs without a result to adopt. Sizing recovery was
not tried, since run 25 puts all logic at 1.1 mW.

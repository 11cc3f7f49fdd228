Run 26: scan chains ordered from pad to pad (trial)
===================================================

Until this run the placement stage walked bands of four cell rows over the
whole core, south to north and turning at each end, and cut the walk into
eight equal chains. A chain's first flip-flop lay wherever its slice began,
1.3 to 3.0 mm from its fig_data pad, and its last up to 2.3 mm from its
span_data pad. The functional path from fig_data into the first scan data pin
is a figure clock crossing with only 2.5 ns after the input delay, so these
paths were long and failing before repair. They are the reason for the setup
cut in the constraints file that only the routing stage reads.

The stitch now cuts the core into eight slices by height in the pads' order,
starts each chain on the core flip-flop nearest its fig_data pad, walks the
slice in an odd number of passes so that the chain ends at the east edge, and
shortens the walk by a local search with both ends kept (34dd1e7). The
falling-edge span_clock_forward still heads its chain, chain 3.

What ran
--------

The placement, tree and routing stages ran from the stage scripts at four
threads, not by make, from run 23's floorplan database, once with the
stitch of 70d864a (before) and once with that of 34dd1e7 (after). Each tree
database was routed globally with ``RSS_GLOBAL_ONLY=1``, with the cut and
with an empty constraints file in its place. The after layout was also routed
in full both ways. The placements were checked by ``scripts/check_place.tcl``
in every mode and by ``scripts/check_floorplan.tcl``, and ``make scan
scan-case`` shifted the after placement's netlist. Slacks of the scan inputs
are timed in the functional mode at the slow corner at 7.5 ns without the cut.

Pads
----

.. list-table::
   :header-rows: 1

   * - Pads
     - Core pins (um)
   * - fig_data[0] to fig_data[7], west row
     - x 308.9, y 365 to 995 in steps of 90
   * - span_data[0] to span_data[7], east row
     - x 2228.5, y 1265 to 1895 in steps of 90

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Chain lengths (flip-flops)
     - 1,021 to 1,022
     - 1,016 to 1,023
   * - Lockup latches
     - 24
     - 26
   * - First scan input from its pad, chains other than 3
     - 1,347 to 2,491 um
     - 354 to 637 um
   * - First scan input from its pad, chain 3
     - 3,016 um
     - 3,016 um
   * - Last flip-flop from its span_data pad
     - 925 to 2,284 um
     - 207 to 862 um
   * - Scan wire on the legalized placement, pad to pad, centre to centre
     - 212.9 mm
     - 158.2 mm
   * - Scan inputs on the placement (ideal clocks), chains other than 3
     - -0.875 to +0.223 ns
     - +0.669 to +1.108 ns
   * - Scan input of chain 3 on the placement
     - -1.436 ns
     - -1.436 ns
   * - Scan inputs after the tree stage's repair
     - +0.103 to +0.489 ns
     - +0.105 to +1.136 ns
   * - Scan inputs on global routes, before the routing stage's repair
     - +0.337 to +0.793 ns
     - +0.340 to +1.187 ns
   * - Group buffer to merge on repaired global routes, with the cut
     - -0.780 ns, 132 failing
     - -0.378 ns, 54 failing
   * - The same without the cut
     - -0.762 ns, 112 failing
     - -0.517 ns, 144 failing
   * - Shift mode on repaired global routes, setup and hold
     - +5.617, +0.096 ns
     - +6.341, +0.100 ns

The after layout routed in full, read on its own extraction at the slow
corner with no cut (the flow's figures in the last row):

.. list-table::
   :header-rows: 1

   * - Figure
     - With the cut
     - Without the cut
   * - Group buffer to merge, worst
     - +0.37 ns
     - +0.55 ns
   * - Scan inputs, chain 3 and the rest
     - +0.316, +0.767 to +1.162 ns
     - +0.263, +0.790 to +1.192 ns
   * - Shift mode, setup and hold
     - +6.702, +0.126 ns
     - +6.701, +0.126 ns
   * - core_clk registers, derated
     - 2.447 to 2.697 ns
     - 2.377 to 2.656 ns
   * - Router and antenna violations
     - 0, 0
     - 0, 0
   * - Flow's final worst setup and hold
     - +0.371, +0.126 ns
     - +0.263 (chain 3's scan input), +0.126 ns

For comparison, run 23's routed layout read its scan inputs +0.377 to
+0.925 ns without the cut, and its group buffer to merge paths +0.236 ns.

Global routing with the cut on fig_data[3] alone, the one long path left,
read the group buffer to merge paths at -0.665 ns with 114 failing, worse
than both full variants. That file and the full cut differ only in seven
paths that meet on global routes by +0.81 ns or more, yet the repair ended
0.29 ns apart, which is more than the difference that the cut makes. Without the cut the routing stage's repair
inserted 1,102 buffers on global routes, against 305 with it, although no
scan input failed there.

Findings
--------

- Seven chains start beside their pads, and their scan inputs pass by
  +0.67 ns at placement with no repair. Chain 3 starts on the falling-edge
  flip-flop, as the grouping rule asks, and its path is unchanged.
- The chains hold 26% less scan wire, and the shift mode keeps its margins.
- Without the cut every scan input meets on global routes and after
  routing, but repair on global routes ended 0.14 ns worse on the ceiling
  class, so by that screen the cut stays. The routed extraction read the
  ceiling class 0.18 ns better without it. One trial each way cannot
  separate the cut from the spread of the repair.

Not checked
-----------

Sign-off's slack check was not run on either routed layout, the layouts did
not reach the finish stage or the power check, and ``make xcheck`` was not
run on the new netlist. The before layout was not routed in full at four
threads. Hold buffers on the scan paths were not counted apart from the
rest. The integration notes' chain table still gives run 14's lengths.

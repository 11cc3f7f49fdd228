Run 10: whole sign-off of the balanced clock tree
=================================================

Commit fe185da, with the leaves of core_clk balanced after the tree (run 9),
was cloned into an empty folder and built with ``make signoff RECORD=1
THREADS=8``. Its routed DEF equals that of variant E of run 9, which ran at
4 threads.

Verdict
-------

::

   PASS  slack        63 of 63 items passed, 184 s
   PASS  clocks       27 of 27 items passed, 288 s
   FAIL  routing      5 of 6 items passed, 1600 s
         fail rules/Metal_Spacing/Metal1: 1 in build/signoff/rss_chip/routing/violations.txt:
              VSS and net11387 at 1861.880 381.500 um

drc found the same place with the kit's deck:

::

   FAIL  drc          3 of 4 items passed, 3858 s
         fail rule/M1.b: 1 of '5.16. M1.b: Min. Metal1 space or notch: 0.18um.' at (1861.88, 381.50)
   SIGNOFF FAIL rss_chip (not signed off): 26 passed; failed: routing, drc

Every other check passed: setup +0.380 ns, hold +0.093 ns, power, IR drop,
lvs, gate simulation and mutants. Every project step of ``make signoff``
passed, the routed-layout check included, which now measures a core_clk skew
of 0.233 ns at the slow corner (0.116 ns at the fast one). The hand-off
views matched sign-off in 246 of 246 port checks.

Cause and fix
-------------

net11387 joins a buffer above the macro rows of the southeast to a BIST
address register below them. The router took it down the east edge, outside
the core, and west again through the 10 um strip between the monitor corner
and the power ring, where its Metal1 wire met the end of a VSS rail. Neither
strip leads anywhere, so commit d9f8739 closes both to routing on Metal1 to
Metal5. The rebuilt layout (4 threads, scratch checkout) routes clean:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Strips closed
   * - routing
     - 5 of 6 items
     - 6 of 6 items
   * - Setup, worst over every mode
     - +0.380 ns
     - +0.654 ns
   * - Hold, worst over every mode
     - +0.093 ns
     - +0.099 ns
   * - core_clk skew, slow corner (``make check-layout``)
     - 0.233 ns
     - 0.232 ns
   * - Wire length
     -
     - 3.74 m

The placement changed with the strips, and the balancing step delayed 704
leaves instead of 479. The fill and keep-out scripts took the last Metal1
blockage of the DEF as the monitor corner, which was now a strip: commit
333839a takes the largest one. The same commit keeps the project's own metal
fill 1 um from other metal (run 8), and the kit's density deck passed on the
refilled GDS of this layout in a run of its own.

This closes the class of decks misses (routing and drc, one marker each) at
its cause in the floorplan. The whole sign-off of these fixes from a clean
checkout is run 11.

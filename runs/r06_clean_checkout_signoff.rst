Run 6: whole sign-off from a clean checkout
===========================================

Commit a9257dc, with the outline frozen in the floorplan script, was cloned
into an empty folder and built from synthesis with one call:

::

   make signoff RECORD=1 THREADS=8

The layout is that of run 5: the frozen floorplan gives the same DEF, and the
routed DEF of this run equals run 5's line for line. The GDS carries the fill
of commit 554cb40.

Verdict
-------

The sign-off command gave its first ``SIGNOFF PASS`` on one GDS:

::

   PASS  drc          3 of 3 items passed, 3125 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS rss_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

lock was not applicable in the clone, which has no locked copy beside it. The
sign-off command took 52 minutes at 8 threads, and the whole make call from
synthesis to the last view 67 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
   * - Setup, worst over every mode, slow corner
     - +0.304 ns
   * - Hold, worst over every mode, fast corner
     - +0.072 ns
   * - Power and IR drop, functional workload
     - 48.7 mW, 0.23%
   * - Power and IR drop, BIST run (``signoff-bist-power``)
     - 56.9 mW, 0.29% (3.5 mV)
   * - Gate simulation on the routed netlist
     - 20 of 20 items
   * - Mutants
     - survivors 11, 22, 26 and 97, as in run 5

Project scripts
---------------

``make signoff`` failed one step, check-layout, on the project's own skew
bound:

::

   FAIL core_clk slow, rising edge: 7516 registers, insertion 3.326 / 3.473 / 3.669 ns
        (min / mean / max), skew 0.343 ns (0.3 at most)

Every other step passed: the BIST power case, the failing case of the layout
check (its four planted faults each gave a FAIL line), the scan shift of all
eight chains on the routed netlist (``scan: PASS, 8 chains over 5126 shift
cycles``), the four-state check of the routed netlist, the twelve hand-off
views and their failing case.

The skew is taken up in run 9, and the whole sign-off of its fix is run 10.

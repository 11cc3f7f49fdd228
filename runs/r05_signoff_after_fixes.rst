Run 5: sign-off after the first fixes
=====================================

``make signoff RECORD=1`` rebuilt the layout from the scripts of commit
77e9415, which no later commit changes, and ran the whole sign-off, the BIST
power case, the routed-layout check, the scan and four-state simulations of
the routed netlist and the hand-off views. The sign-off verdict was SIGNOFF
FAIL, with 28 checks passed and drc failed. The figures went to
runs/signoff.csv.

Every check but drc and lvs reads the DEF, the netlists or the RTL, which
commit 554cb40 leaves as they were. That commit changes only the fill of the
GDS, after which drc and lvs ran again on the new GDS (``--only drc,lvs``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack, every mode at three corners
     - pass
     - setup +0.304 ns (func and bist, slow), hold +0.072 ns (func, fast)
   * - clocks, electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
     - clock slew 63 ps
   * - gatesim, synthesized and routed netlists, four starts each
     - pass
     - 20 of 20, BIST included
   * - power and ir, functional workload
     - pass
     - 48.7 mW, 0.23% static drop (2.8 mV)
   * - power and ir, BIST run, all eleven macros active
     - pass
     - 56.9 mW, 0.29% static drop (3.5 mV)
   * - lvs, routing, antenna, grid, macros, placement
     - pass
     - 0 router violations
   * - equiv, rtl, structure, crossings, size, bench, coverage, mutants, goals
     - pass
     - lines 98.3%, branches 97.0%, mutants 27 of 30 and 19 of 20
   * - drc, fill of run 5
     - fail
     - 902 markers: M3Fil.b, M3Fil.c, M4Fil.b, M5Fil.b
   * - drc and lvs, fill of commit 554cb40
     - pass
     - drc 3 of 3 items, lvs 25 of 25, 48 minutes

No NW.b1 marker and no density marker was left: the row spacing of commit
77e9415 and the project's own Activ, GatPoly and metal fill cleared all 636
markers of run 4.

The 902 new markers were all between the project's metal fill and shapes just
outside the 800 um window that it was filling: the fill read the existing
metal only inside the window, so a tile at a window's edge could stand 0.21
um from a kit fill square across it::

    'M3Fil.b' edge-pair: (400.21,2648.7;400.21,2649.7)|(400,2650;400,2648.336)

Commit 554cb40 reads the metal 0.42 um beyond each window. Its GDS then
passed drc, main, extra and density rules, and lvs::

    PASS  lvs          25 of 25 items passed, 1222 s
    PASS  drc          3 of 3 items passed, 2855 s

That run, ``--only drc,lvs --record``, also reported ``ERROR record ... the
checks that ran gave no figure``, since drc and lvs give none; runs/signoff.csv
keeps the figures of the whole run.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Routed layout (``make check-layout``)
     - 38 of 39 items pass. core_clk register skew at the slow corner is
       0.343 ns against 0.3 ns. Every other clock and corner is within it.
   * - Failing case of the layout check
     - fails on its four planted faults, as it must
   * - Scan shift of the routed netlist
     - 8 chains of 1,021 to 1,022 flip-flops flushed and captured; the
       chain that skips a flip-flop fails, as it must
   * - Four-state reset check of the routed netlist
     - no control output unknown after reset
   * - Hand-off views
     - rebuilt after the fill change, see the README

Clock skew
----------

The core_clk registers spread from 3.33 to 3.67 ns at the slow corner. The
latest sit behind the RTL's clock gates (the sorting network and group
buffer), whose trees the builder balances against the free branches only
coarsely, and the earliest are the read capture registers in short rows under
the macros. Two attempts did not bring the skew under 0.3 ns:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Skew, slow corner
   * - Tree built with a bound of 0.3 ns (run 4 layout)
     - 0.327 ns
   * - Bound of 0.2 ns
     - 0.327 ns, the same tree
   * - One more buffer on every leaf that drives only capture registers
     - 0.340 ns, the whole tree 0.2 ns later
   * - Run 5 layout, rows 4 and 5 apart, tree as in run 4
     - 0.343 ns

The item stays open. Sign-off's own clock check, which holds the registers
on port paths to their mean arrival, passes.

The picture ``rss_chip_routed.png`` is the image that ``make picture`` draws
of this layout, reduced to 600 pixels and 64 colours with ImageMagick's
``convert``.

Density margins
---------------

A run of the kit's density deck alone on a filled copy of the run 4 layout
gave Activ 36.4% of the die against its 35% minimum, GatPoly 16.3% against
15%, and Metal2 to Metal5 between 39.7% and 45.7%. The Activ margin is thin:
the cell rows hold only filler cells without Activ, so Activ fill goes only
into the pad-ring band and the macro gaps, and a larger core would lose it.
The metal fill also adds coupling that timing, which reads the DEF, does not
see.

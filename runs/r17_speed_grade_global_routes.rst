Run 17: speed grade, correlation and global routes at 7.5 ns
============================================================

This run covers the first work on the speed grade rss_chip_133: the flow's
extraction brought in line with sign-off's, the bench and its checks at
7.5 ns, and six placements judged at global route. No layout of this run was
routed in detail.

Correlation
-----------

The flow used to estimate and extract one set of wires for both corners.
Sign-off extracts one nominal model and scales the capacitance by 1.12 at the
slow corner and by 0.88 at the fast one. The flow's estimates now take the
platform's layer values with the same scales, and its extraction is read back
at each corner with the corner's capacitance unit. A scene of the router times
a parasitics file only if the scene names it, so the scenes are defined again
on their corner's file after each extraction.

``scripts/correlate_paths.tcl`` then timed the five worst setup and hold paths
of run 16 (release 1.2, at 8.62 ns) on the same layout in the router's
session:

.. list-table::
   :header-rows: 1

   * - Check
     - Mode
     - Sign-off (ns)
     - Flow (ns)
     - Flow less sign-off (ns)
     - Path
   * - Setup
     - func, bist
     - +1.081
     - +1.004
     - -0.077
     - group buffer read_index[1][0] to merge pair_lane[0][5]
   * - Setup
     - func, bist
     - +1.107
     - +1.060
     - -0.046
     - group buffer g_group[2].lane[3][18] to merge pair_lane[1][6]
   * - Setup
     - func
     - +1.111
     - +1.057
     - -0.053
     - group buffer g_group[1].lane[2][20] to merge pair_lane[0][11]
   * - Hold
     - func, bist
     - +0.040
     - +0.046
     - +0.006
     - span port hold_word[9] to span_data[9]
   * - Hold
     - func, bist, shift
     - +0.076
     - +0.066
     - -0.011
     - active list write_data[60] to bank 1 A_DIN

Before the change the flow read the worst setup path 253 ps more kindly than
sign-off (run 12). It now reads the setup paths 46 to 77 ps more harshly and
the hold paths within 11 ps. The rest is the router's own extractor, which
gives about 2% more capacitance than the extractor that sign-off runs (see the
hand-off views' notes), so the flow errs on the safe side. The table is
repeated on every sign-off run by ``make correlate``.

The bench at 7.5 ns
-------------------

``signoff run signoff/rss_chip_133.toml --only lock,design,bench,coverage,mutants,faults``
on commit 25ba53a passed every check: design 14 of 14, bench 17 of 17 with all
twelve runs, coverage 3 of 3, mutants 90% (control 95%, survivors 11, 22, 26
and 97 as at 8.62 ns) and faults 4 of 4. The bench measured 480 spans a line,
5,647 BIST cycles and a line-sync latency of 6 cycles (4 at 8.62 ns), inside
the 24-cycle limit. The latency counts in core cycles from a line sync that
the bench places in ns, so a shorter period counts more cycles.

Global routes at 7.5 ns
-----------------------

Each placement went through the tree and the repaired global routes
(``make route-global``). The table gives the worst setup slack of each path
class over the three modes at the slow corner (``scripts/path_classes.py``);
hold stayed at or above 0.100 ns in every run that routed.

.. list-table::
   :header-rows: 1

   * - Class
     - Floorplan as released
     - Slew and length limits
   * - Group buffer to merge
     - -1.518 (198 failing)
     - -1.184 (200 failing)
   * - Active list through stepper and merge
     - +0.421
     - +0.765
   * - SRAM read capture
     - +0.836
     - +0.655
   * - SRAM inputs, BIST broadcast included
     - +1.511
     - +0.330
   * - Span port outputs
     - +3.100
     - +3.609
   * - irq, bist_done, bist_fail
     - +0.385
     - +0.046
   * - BIST compare and control
     - -0.090
     - -0.221
   * - Crossings
     - +2.071
     - +2.655
   * - Reset recovery
     - +0.341
     - +0.353
   * - Other logic
     - -0.025
     - -0.536

The group buffer to merge class sets the grade, as the plan expected. Its worst
path is a lane mux (a22oi_1) that drives 227 fF over 283 um at 2.9 ns of slew
and takes 2.19 ns. The placer had put 273 of the group buffer's 1,597 cells
north of row 1, so the lanes' wires cross the row to the merge in channel 1.
The class's other paths have the same shape, with drive-1 buffers that
repair put on long wires.

Attempts on that class, each judged at placement or global route:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Group buffer and merge held in a 650 x 431 um region at the east end
       of channel 1
     - Global routing stopped (331% of capacity at (1282, 2347) um, where
       the 1,536 write wires from the sorting network enter the region);
       -2.28 ns after the tree
   * - Region 1,100 um wide holding the sorting network too
     - The tree reached its registers from 2.65 to 4.46 ns; stopped
   * - Region over all of channel 1 for the group buffer and merge
       (run twice)
     - The tree reached its registers from 2.68 to 4.69 ns; stopped
   * - Soft blockage over the strip north of row 1, no region
     - Global routing overflowed by 101 tracks
   * - Slew kept to half its limit and wires to 500 um in every repair
       before detailed routing
     - Routed globally; class at -1.184 ns (above)

The last change stays in the flow, with the drive-1 buffer barred from repair
after the tree was found to leave it on 250 fF nets (the clock-gate enable
path of the other-logic class). Three different attempts to bring the group
buffer beside the merge missed, so the speed grade's setup target stays open
in this release; see the README.

Not checked here: detailed routing, sign-off of any of these layouts and the
fill bound.

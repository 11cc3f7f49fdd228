Run 15: trial of a second change list
=====================================

Run 14's fill-timing bound left one pin over its load limit: max_cap15610/X
at 0.311 pF against 0.300 pF at the slow corner, with the kit's fill taken
as grounded. The buffer is a drive-1 cell that repair left 188 um east of
group buffer register ``g_group[2].lane_valid[4]``, driving 450 um of wire
back to ``_23728_``, the same pattern as run 13's driver. A second change
list gives that load to the drive-4 spare of cluster x04_y14, 56 um from the
buffer:

.. code-block:: text

   net eco_group_lane_valid_2_4
   connect spare_x04_y14_buf4_0/A u_core/u_group_buffer/g_group[2].lane_valid[4]
   connect spare_x04_y14_buf4_0/X eco_group_lane_valid_2_4
   connect _23728_/B1 eco_group_lane_valid_2_4

The list was saved as ``eco/02_lane_valid_drive.eco`` in run 14's checkout,
after it had moved to commit 359c347, and ``make eco THREADS=8`` applied both
lists to run 12's base, which the checkout held:

::

   ECO: 6 pins changed net, 8 nets touched
   ECO: 32 nets rerouted, 24 of them untouched by the edits
   ECO: 0 router violations, 0 antenna violations

Results
-------

``signoff run signoff/rss_chip_eco.toml --only slack,frozen,structure,electrical,equiv``
and ``make fill-timing`` on that layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 14)
     - Both lists
   * - Setup, worst over every mode, slow corner
     - +1.080 ns
     - +1.081 ns
   * - Hold, worst over every mode, fast corner
     - +0.039 ns
     - +0.039 ns
   * - Frozen check against the base
     - 7 of 7; 0 cells changed, 27 nets rerouted
     - 7 of 7; 0 cells changed, 37 nets rerouted
   * - Structure, electrical, equivalence
     - pass
     - pass (7, 28 and 6 items)
   * - Fill bound, setup and hold (estimate)
     - +0.910 ns, +0.046 ns
     - +0.909 ns, +0.046 ns
   * - Fill bound, pins over a slew or load limit
     - 1 (max_cap15610/X)
     - none in any mode or corner

The list therefore clears the open estimate without costing slack. It is not
part of release 1.1, whose ``eco/`` holds the first list alone. A release
with it needs the whole sign-off of the new layout from a clean checkout and
the release bars, as in run 14.

Not run in this trial: drc, lvs, gatesim, power, IR drop and the project
steps of ``make signoff``.

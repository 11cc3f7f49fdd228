Run 13: metal-only ECO on the 1.1 base
======================================

Run 12's worst setup path at the slow corner starts at the group buffer
register ``g_group[3].lane[3][18]`` and ends at the merge register
``pair_lane[1][6]``, with +0.776 ns of slack. Its weakest driver is
``max_cap15655``, a drive-1 buffer that repair placed 147 um east of the
register. It drives 213 fF of wire back west and south to ``_29799_`` with
a 1.34 ns slew and takes 1.06 ns of the path::

   2  23.7220  0.1678  0.4442  2.8027 ^ .../g_group[3].lane[3][18]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   1 212.6149  1.3413  1.0595  3.8622 ^ max_cap15655/X (sg13g2_buf_1)
   1   4.8484  0.2456  0.5350  4.3972 v _29799_/Y (sg13g2_a22oi_1)

The nearest free drive-4 spare, ``spare_x03_y14_buf4_0``, lies 53 um from the
weak buffer, between it and the register. The change list
``eco/01_group_lane_drive.eco`` puts the spare's input on the register's
output net, gives its output a new net and moves ``_29799_/A2`` onto that
net. The weak buffer stays on the register's net, with its own output net
left without loads. The stage ran with ``make eco THREADS=8`` on run 12's
base, in 16 s of edits and routing:

::

   ECO: 3 pins changed net, 4 nets touched
   ECO: after routing: all 176111 instances in their base place
   ECO: 22 nets rerouted, 18 of them untouched by the edits
   ECO: 0 router violations, 0 antenna violations

The 18 extra nets are neighbours that the detailed router moved aside to
make room. The GDS was then merged, sealed and filled as for the base.

Sign-off of the ECO
-------------------

``signoff run signoff/rss_chip_eco.toml --only slack,frozen,structure`` on
the ECO layout gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 12)
     - ECO
   * - Worst setup, every mode, slow corner
     - +0.776 ns
     - +1.080 ns
   * - Worst hold, every mode, fast corner
     - +0.039 ns
     - +0.039 ns
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - Nets rerouted (frozen check)
     - 
     - 27

The frozen check passed 7 of 7 items: base layers, pins and outline
unchanged, and no change on TopVia1, TopMetal1, TopVia2 or TopMetal2. Its
count of rerouted nets (27) is higher than the stage's (22) because it also
counts the nets whose wires the router only touched up where a neighbour
moved. Structure passed 7 of 7: the weak buffer's open output net is no
finding.

The old path is no longer among the 80 worst setup paths that sign-off
reports. On the router's own extraction the spare drives 121 fF with a
0.21 ns slew, and the path from ``lane[3][18]`` to ``pair_lane[1][6]`` has
+1.88 ns where it had +1.03 ns before. The worst setup path is now
``read_index[1][0]`` of the group buffer to ``pair_lane[0][5]`` of the merge,
at +1.080 ns, which the ECO does not touch. The ECO configuration holds the
worst setup slack to 1 ns or more as a goal.

[frozen] names the layers that must stay unchanged. A first trial that
listed Metal1 to Metal5 there failed on the first change, so the layers
that the router may change (Metal1 to Metal5, Via1 to Via4) are the ones
left out of the list.

The whole sign-off of this layout from a clean checkout is run 14.

Run 1: first synthesis and the group width
==========================================

The whole RTL was synthesized at commit eb11ada with the slow-corner
libraries (1.08 V, 125 C) and the functional constraints, once for each legal
group width. The count includes the 82 pads and the eleven macros.

.. list-table::
   :header-rows: 1

   * - G
     - Cells
     - Registers
     - Area (um2, all cells)
   * - 4
     - 21,979
     - 5,600
     - 3,110,608
   * - 8
     - 29,724
     - 8,155
     - 3,280,681
   * - 16
     - 52,802
     - 15,216
     - 3,761,832

G = 8 comes nearest the planned 31,000 cells (1,276 below), so the group width
stays at 8. The sorting network and the group buffer take about 3,950 of the
8,155 registers, which is why G moves the count so much.

At G = 8 the standard cells take 589,519 um2 (all cells less 1,510,361 um2 of
macros and 1,180,800 um2 of pads). Swapping the 8,155 flip-flops for scan
flip-flops adds about 15 um2 each, 122,000 um2 in all, so the scan netlist is
estimated at 0.71 mm2 of cells. With the macros at 52% utilization the core
needs 4.27 mm2, 1,779 um wide at the core height of 2,400 um that the east pad
row sets.

The synthesis estimate missed the clock by 0.20 ns on the span port's output
path (span_data register to its pad). It is judged at placement, where the
forwarded clock and the pad loads are real.

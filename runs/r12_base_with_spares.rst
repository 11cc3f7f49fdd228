Run 12: the 1.1 base
====================

The 1.1 base is the layout of release 1.0 taken again with two changes to
the flow: every stage that estimates or repairs timing reads the platform's
standard-cell Liberty at both corners, the views that sign-off and the
hand-off models read, and the placement stage adds 82 clusters of spare
cells (design plan, Spare cells). The layout inputs last changed in commit
b7366cc. Commit 1f45452 was cloned into an empty folder beside the locked
limits and built from synthesis with one call:

::

   make signoff RECORD=1 THREADS=8

At that commit ``make signoff`` still signed off the base, as
``make signoff VARIANT=base`` does now. Its routed DEF equals that of the
build in which the ECO of run 13 was written (same SHA-256).

Verdicts
--------

The sign-off step, in 68 minutes while another run shared the machine::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  bench        15 of 15 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  slack        63 of 63 items passed, 335 s
   PASS  clocks       27 of 27 items passed, 643 s
   PASS  gatesim      20 of 20 items passed, 2975 s
   PASS  mutants      2 of 2 items passed, 3036 s
   PASS  drc          3 of 3 items passed, 4052 s
   SIGNOFF PASS rss_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every step of ``make signoff`` passed (``signoff: every step passed``): the
worst paths and their failing case, BIST power and IR drop, the routed-layout
check (42 passed, 0 failed, and its six planted faults each failed), the scan
shift of the routed netlist (``scan: PASS, 8 chains over 5126 shift
cycles``, and the skipped-flop case failed), the four-state check and its
case, the hand-off views and their case, and the views against sign-off (246
of 246 port checks within 25 ps, largest residual 18.0 ps slow, 8.5 ps
typical, 3.7 ps fast).

Library change
--------------

The flow's last slack is the finishing stage's report on its own extraction.
The table gives it beside sign-off's for the same layout, before the change
(run 11's layout, rebuilt from commit 0c30639 at 8 threads, whose sign-off
slack equals run 11's) and after it (this base).

.. list-table::
   :header-rows: 1

   * - Figure, ns
     - Run 11 layout, kit Liberty
     - 1.1 base, platform Liberty
   * - Flow, worst setup, func, slow corner
     - -0.010
     - +0.013
   * - Flow, worst hold, func, fast corner
     - +0.082
     - +0.046
   * - Sign-off, worst setup, every mode
     - +0.654
     - +0.776
   * - Sign-off, worst hold, every mode
     - +0.099
     - +0.039
   * - Flow, on sign-off's worst setup path
     - +0.714
     - +1.029
   * - Sign-off, same path
     - +0.654
     - +0.776

The flow's worst setup endpoint is, in both layouts, a scan-in pin (fig_data
into the SCD pin of a span-port register) under the fig_clk to core_clk
maximum delay. The flow starts that path at the fig_clk launch latency and
at a 1.19 ns port slew, so it reads 8.18 ns of arrival where sign-off reads
6.69 ns, and 1.44 ns of slack. That difference has nothing to do with the
cell library, and sign-off's figure counts.

On sign-off's worst path (group buffer lane to merge pair register, both
layouts), the flow was 60 ps optimistic with the kit's Liberty and is 253 ps
optimistic with the platform's. The rest of the difference is extraction:
sign-off scales the slow corner's capacitance by 1.12 over the nominal rules,
while the flow extracts nominal, and the path crosses the core on 213 fF of
wire behind a drive-1 buffer. The kit's slower tables had hidden that
difference. The flow does not yet scale its slow-corner extraction, which is
listed as a weakness.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clusters
     - 82, 74 on the grid and 8 at the merge, group buffer, stepper and span
       emitter
   * - Spare cells
     - 820, ten to a cluster
   * - Tie cells
     - 410, five to a cluster
   * - Area of spares and ties
     - 15,027 um2, 0.35% of the core
   * - Starting utilization, without spares
     - 52.0% of 29,844 cells and macros

The first build of this base left each spare flop's clock pin open, because
the cell view gives it the clock type and the script tied signal pins only.
Sign-off's structure check reported 82 undriven pins, and the layout check,
once it counted clock pins too, 82 spare pins in use. Commit b7366cc ties
them low.

The spares raise no finding in sign-off's structure check: their inputs are
tied and an open output is no finding. An ``[[allow]]`` entry for them was
tried and failed that check with "[[allow]] names that match no finding", so
the spares are not listed there. The layout check counts them instead.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Setup, worst over every mode, slow corner
     - +0.654 ns
     - +0.776 ns
   * - Hold, worst over every mode, fast corner
     - +0.099 ns
     - +0.039 ns
   * - Synthesized cells
     - 29,739
     - 29,883
   * - Placed cells, cell area
     - 40,474, 804,501 um2
     - 41,263, 817,458 um2
   * - Wire length
     - 3.74 m
     - 3.99 m
   * - Power and IR drop, functional workload
     - 49.7 mW, 0.24%
     - 48.9 mW, 0.24% (2.9 mV)
   * - Power and IR drop, BIST
     - 57.8 mW, 0.29%
     - 57.1 mW, 0.29% (3.5 mV)
   * - core_clk register skew, slow corner (own target 0.3 ns)
     - 0.232 ns
     - 0.287 ns
   * - Scan capture bits unknown
     - 384 of 8,170
     - 448 of 8,170

The worst hold path is now a span_clk_int path in the span port (hold_word
to span_data, +0.039 ns at the fast corner). The worst setup path still runs
from the group buffer to the merge through the drive-1 buffer max_cap15655,
which drives 213 fF with a 1.34 ns slew; run 13 takes it by ECO.

Not checked in this run: the fill-timing estimate (``make fill-timing``),
which is not a step of ``make signoff``.

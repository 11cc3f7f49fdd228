Hand-off views
==============

``make handoff`` writes the views of the final layout into a folder of the
speed grade and checks each of them against the ports of the netlist. The
abstract, the timing models and the parasitics carry the chip's 50 signal
ports under the names of the netlist. A view is rewritten only when the content of its
layout, constraints or script changes.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - How it is made
   * - rss_chip.gds
     - Layout with seal ring and metal fill
     - Copy of the GDS that ``make gds`` merges from the final DEF
   * - rss_chip.lef
     - Abstract: outline, signal and supply pins, obstructions by layer
     - Abstract writer of the router, on the final database
   * - rss_chip.v
     - Routed netlist without physical-only cells
     - Netlist writer of the router, on the final database
   * - rss_chip_<corner>.spef
     - Parasitics of every routed signal net at that corner
     - OpenROAD's extractor on the final DEF, as sign-off extracts
   * - rss_chip_<corner>.lib
     - Timing model of the chip as one cell, functional mode
     - Timing-model writer of the router, from that corner's SPEF read back
   * - rss_chip_func.sdc, rss_chip_shift.sdc, rss_chip_bist.sdc
     - Constraints of each mode after the clock tree
     - Written by the timer after it has read the mode's constraints with
       propagated clocks

The views follow the variant that ``make signoff`` signs off. For releases
1.1 and 1.2 that was the metal-only ECO (``build/flow/7_eco``). The layout
closed at 7.5 ns is signed off as the routed base, which is now the default,
and ``make handoff VARIANT=eco`` writes the views of the ECO variant instead.
Either netlist holds the spare cells, with inputs tied and outputs open
except for those that an ECO uses. After a later ECO, every view but the
abstract's outline and pins changes, so take all of them again.

Speed grades
------------

The one layout is signed off in two speed grades, and each grade gets its own
folder of views under the same file names:

.. list-table::
   :header-rows: 1

   * - Command
     - Grade
     - Views
     - Sign-off run compared
   * - ``make handoff GRADE=133`` (the default)
     - rss_chip_133, core_clk 7.5 ns
     - ``build/handoff/rss_chip_133``
     - ``build/signoff/rss_chip_133``
   * - ``make handoff GRADE=116``
     - rss_chip, core_clk 8.62 ns
     - ``build/handoff/rss_chip``
     - ``build/signoff/rss_chip``

The GDS, the abstract, the netlist and the parasitics are views of the same
layout and do not differ between the folders. The timing models and the
functional and BIST constraints follow the grade's core period, and with it
the span clocks and the crossing bounds. The shift constraints run core_clk
at 40 ns in both grades. Take the timing models and constraints from the
folder of the grade that you build in, and create core_clk at that grade's
period when you time a top with the models. ``make handoff-compare`` takes
the same GRADE and compares the views with the sign-off run of that grade.

Corners
-------

Each corner is extracted and modelled in sessions of its own, with the
libraries below. The standard cells are the flow platform's revision of the
kit's Liberty, which sign-off times with and, from release 1.1 on, every
stage of the flow too.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - Pads
     - SRAMs
     - Wire capacitance (C_UNIT)
   * - slow_1p08V_125C
     - slow_1p08V_125C
     - slow_1p08V_3p0V_125C
     - slow_1p08V_125C
     - 1.12 pF
   * - typ_1p20V_25C
     - typ_1p20V_25C
     - typ_1p2V_3p3V_25C
     - typ_1p20V_25C
     - 1 pF
   * - fast_1p32V_m40C
     - fast_1p32V_m40C
     - fast_1p32V_3p6V_m40C
     - fast_1p32V_m55C
     - 0.88 pF

Parasitics
----------

The extraction reads the final DEF with the technology LEF, whose cut
resistances it uses, and the flow platform's extraction rules. The rules hold
a single nominal model. Maximum and minimum RC are therefore the nominal
values scaled by 1.12 and 0.88, which the SPEF carries in its C_UNIT line.
This is how sign-off extracts, and in runs 7 and 11 the three files held the
same values as sign-off's own parasitics of the same layout.

The SPEF leaves out the following, and you must allow for it yourself:

- Metal fill. The fill is added to the GDS after the DEF is written, so its
  coupling is in neither the SPEF nor sign-off's timing.
- The 50 nets from the bond pads to the pad cells, which have no routed wire
  and no parasitics, as in sign-off. Count the bond pads in the package and
  board load.
- The supply nets.

The netlist leaves out fillers, decaps, pad fillers, corner cells, bond pads
and antenna diodes. The SPEF still names the antenna diodes on the nets they
sit on, so a timer that reads it with rss_chip.v warns about those nodes and
keeps each net's capacitance.

Timing models
-------------

The models are written from a copy of the functional constraints without the
board's set_driving_cell, so that each arc starts at the transition that you
apply at the pin. Before you time a top with them, add the following.

.. list-table::
   :header-rows: 1

   * - What the model leaves out
     - What you must add at the top
   * - On-chip variation. The arcs hold the cells' delays without a derate.
     - The 5% derate of the chip's constraints on the rss_chip instance
       (``set_timing_derate`` 0.95 early and 1.05 late).
   * - The span clock divider. span_data and span_valid are related to
       core_clk, while the chip launches them on every second edge.
     - A two-cycle path from core_clk to span_clk, as shown below.
   * - The forwarded clock's definition.
     - span_clk as a generated clock on the span_clk port, with
       ``-source [get_ports core_clk] -edges {4 6 8}``, propagated.
   * - Clock reconvergence credit. Each clock tree is folded into the arcs,
       so a top derates the core_clk path that span_data and span_clk share
       once early and once late.
     - Nothing restores it. The span outputs read more pessimistic than in
       sign-off by about the credit, which is 67 ps (fast), 99 ps (typical)
       and 155 ps (slow) in run 14.
   * - Exceptions with -to or -through, and set_max_delay
       -ignore_clock_latency. line_sync, swath_sync, rst_n and the scan-in
       paths of fig_data[7:0] to core_clk are bounded this way in the chip.
     - Treat these inputs as asynchronous, for example with set_false_path.
       The model's setup arcs for them include the clock insertion delay and
       read 0.6 to 2.9 ns better than sign-off (run 7, on the layout of
       run 6).
   * - The pad supply. The voltage maps give IOVDD the core voltage.
     - The pads run at 3.0 V (slow), 3.3 V (typical) and 3.6 V (fast).
   * - Output loads above the pads' limit. Each output pin carries its pad's
       max_capacitance, from 2.10 pF (slow, 16 mA pads) to 9.69 pF (fast,
       30 mA pads) in run 7, below the 10 pF board load.
     - Waive the limit as sign-off does. The delay tables of the 16 mA and
       30 mA pads reach 15 pF and 30 pF.

The two-cycle path from core_clk to span_clk is this:

.. code-block:: tcl

   set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_clocks span_clk]
   set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to [get_clocks span_clk]

The models describe the functional mode only. For scan shift and BIST, use
the SDC of the mode with rss_chip.v and the SPEF.

Constraints
-----------

The SDC files name every port and pin one by one, with set_propagated_clock
on each clock, and include the board's drive, load and derates. Use them with
rss_chip.v, whose flat instance names they follow.

Comparison with sign-off
------------------------

``make handoff-compare`` shows that the views agree with sign-off. It needs a
whole sign-off run of the same layout and grade under ``SIGNOFF_OUT``
(``build/signoff`` by default), in the folder named in `Speed grades`_, and
writes its table to ``compare.txt`` in the grade's folder of views.

For each corner, it times a top that holds one rss_chip cell with that
corner's model, under the functional constraints without the commands that
name pins inside the chip, and with the two-cycle span path above. Each port's
worst setup and hold slack is then matched with the slack that sign-off gave
the same port against the same clock. The span outputs get back the clock
reconvergence credit that sign-off's path reports give the span_clk group.
The comparison also holds the total wire capacitance of each SPEF to
sign-off's figure for that corner.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Port slack, 82 checks a corner
     - The views' slack plus the credit differs from sign-off's by more than
       25 ps, or a port has no slack on either side
   * - Wire capacitance
     - It differs from sign-off's by more than 0.1%
   * - Ports
     - A port of sign-off's design has no rule, or a compared input reaches a
       register whose clock sign-off does not give

The tolerance of 25 ps covers the slow corner, where the model puts the
forwarded clock about 15 ps later than sign-off does in the hold check. The
checks left out are the asynchronous inputs, the clocks, the scan pins held by
case analysis and the fig_data[7:0] scan-in paths to core_clk.

The results of run 14, the release run of 1.1 in the standard grade, are
below. The differences are the views' slack minus sign-off's, before the
credit.

.. list-table::
   :header-rows: 1

   * - Corner
     - Figure and SPI ports, status outputs
     - Span outputs, raw
     - Span outputs, with the credit
     - Wire capacitance
   * - slow_1p08V_125C
     - -7.6 to +18.0 ps
     - -166.7 to -137.4 ps
     - -12.2 to +17.1 ps
     - 681.95 pF, as in sign-off
   * - typ_1p20V_25C
     - -0.7 to +8.5 ps
     - -99.9 to -94.8 ps
     - -1.4 to +3.7 ps
     - 608.88 pF, as in sign-off
   * - fast_1p32V_m40C
     - -0.5 to +3.7 ps
     - -67.4 to -65.7 ps
     - -0.8 to +0.9 ps
     - 535.82 pF, as in sign-off

Checks and failing cases
------------------------

The check of ``make handoff`` reads the ports from rss_chip.v and fails if a
Liberty, LEF or SPEF view lacks one of them or gives it another direction, if
an SDC file names a port that does not exist, if the GDS has another top
cell, or if the netlist holds a physical-only cell.

.. list-table::
   :header-rows: 1

   * - Target
     - Case
     - Must give
   * - ``make handoff-case``
     - A timing model without spi_miso
     - A missing port
   * - ``make handoff-compare-case``
     - The slow port slacks without span_valid and with fig_data[3]'s setup
       slack 50 ps higher, read with the typical SPEF
     - A wrong wire capacitance, a slack out of tolerance and two unmatched
       checks

Hand-off views
==============

rss_chip leaves the project as a set of views of its final layout. ``make
handoff`` writes them into a folder of the speed grade and checks each of them
against the ports of the netlist. The abstract, the timing models and the
parasitics carry the chip's 50 signal ports under the names of the netlist. A
view is rewritten only when the content of its layout, constraints or script
changes.

Users of the views
------------------

The die goes into a package and onto a board, and it is tested by scan and
memory BIST. Each of these users needs a different part of the views.

.. list-table::
   :header-rows: 1

   * - User
     - Views
     - What you do with them
   * - Package
     - rss_chip.gds, rss_chip.lef
     - Place the bond wires on the pads of the GDS. The abstract gives the
       outline and every signal and supply pin. The Bonding list maps each
       pad to its package pin.
   * - Integrator of the die at board level
     - rss_chip_func_<corner>.lib, rss_chip_func.sdc, rss_chip.v,
       rss_chip_<corner>.spef
     - Time the board's interfaces (figure port, span port, SPI, status
       outputs) with the functional model of each corner, or time the chip
       flat with the netlist, the parasitics and the SDC.
   * - Tester
     - rss_chip_shift_<corner>.lib, rss_chip_bist_<corner>.lib,
       rss_chip_shift.sdc, rss_chip_bist.sdc
     - Check the tester's drive and strobe times against the scan shift
       model, and the BIST run against the BIST model. The scan and BIST
       procedures are in the Integration notes.

Files
-----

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
   * - rss_chip_<mode>_<corner>.lib
     - Timing model of the chip as one cell, in one mode at one corner
     - Timing-model writer of the router, from that corner's SPEF read back
       and the mode's constraints without the board's driving cell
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

Modes and corners
-----------------

A timing model exists for every mode and corner, nine in all. Each is written
in a session of its own, which reads only that corner's libraries, because a
generated clock's latency would otherwise mix the corners.

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks at the model's pins
     - Straps
   * - func
     - rss_chip_func.sdc
     - core_clk at the grade's period, fig_clk 10 ns, spi_sclk 50 ns,
       span_clk forwarded
     - test_mode and scan_en held low
   * - bist
     - rss_chip_bist.sdc
     - as in func
     - as in func, and A_BIST_EN held high on all eleven macros
   * - shift
     - rss_chip_shift.sdc
     - core_clk at 40 ns, the test clock of every register
     - test_mode held high, scan_en free

The BIST strap changes only paths inside the chip, so the BIST model holds the
same arcs at its ports as the functional model. It is written anyway so that
each mode has its own model. In scan shift fig_clk and spi_sclk reach nothing,
and spi_cs_n reaches only the SPI logic, whose reset comes from rst_n in test
mode. None of the three has a check in the shift model.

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

The standard cells are the flow platform's revision of the kit's Liberty,
which sign-off times with and, from release 1.1 on, every stage of the flow
too.

Speed grades
------------

The one layout is signed off in two speed grades, and each grade gets its own
folder of views under the same file names.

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
layout and do not differ between the folders. The functional and BIST models
and constraints follow the grade's core period, and with it the span clocks
and the crossing bounds. The shift constraints and models run core_clk at
40 ns in both grades. Take the timing models and constraints from the folder
of the grade that you build in, and create core_clk at that grade's period
when you time a top with the functional or BIST models. ``make
handoff-compare`` takes the same GRADE and compares the views with the
sign-off run of that grade.

Parasitics
----------

The extraction reads the final DEF with the technology LEF, whose cut
resistances it uses, and the flow platform's extraction rules. The rules hold
a single nominal model. Maximum and minimum RC are therefore the nominal
values scaled by 1.12 and 0.88, which the SPEF carries in its C_UNIT line.
This is how sign-off extracts, and the total wire capacitance of each SPEF is
held to sign-off's by ``make handoff-compare``.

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

Each model is written from a copy of its mode's constraints without the
board's set_driving_cell, so that each arc starts at the transition that you
apply at the pin. The copy inlines every sourced file and is kept as
``work/rss_chip_<mode>_model.sdc`` in the grade's folder. Before you time a
top with the models, add the following.

.. list-table::
   :header-rows: 1

   * - What the model leaves out
     - What you must add at the top
   * - On-chip variation. The arcs hold the cells' delays without a derate.
     - The 5% derate of the chip's constraints on the rss_chip instance
       (``set_timing_derate`` 0.95 early and 1.05 late).
   * - The span clock divider (func and bist). span_data and span_valid are
       related to core_clk, while the chip launches them on every second
       edge.
     - A two-cycle path from core_clk to span_clk, as shown below.
   * - The forwarded clock's definition (func and bist).
     - span_clk as a generated clock on the span_clk port, with
       ``-source [get_ports core_clk] -edges {4 6 8}``, propagated.
   * - Clock reconvergence credit. Each clock tree is folded into the arcs,
       so a top derates the core_clk path that span_data and span_clk share
       once early and once late.
     - Nothing restores it. The span outputs read more pessimistic than in
       sign-off by the credit, which is 38 ps (fast), 58 ps (typical) and
       92 ps (slow) on release 2.1.
   * - Bounds that ignore clock latency (func and bist). line_sync,
       swath_sync and rst_n, and the scan-in paths of fig_data[7:0] to
       core_clk, are bounded by ``set_max_delay -ignore_clock_latency``.
       The model's check arc for them holds the insertion delay of the
       capture clock, 0.9 to 2.7 ns at the slow corner.
     - Treat these inputs as asynchronous, for example with set_false_path.
       Their bound is the chip's own and is signed off.
   * - The pad supply. The voltage maps give IOVDD the core voltage.
     - The pads run at 3.0 V (slow), 3.3 V (typical) and 3.6 V (fast).
   * - Output loads above the pads' limit. Each output pin carries its pad's
       max_capacitance, from 2.10 pF (slow, 16 mA pads) to 9.69 pF (fast,
       30 mA pads), below the 10 pF board load.
     - Waive the limit as sign-off does. The delay tables of the 16 mA and
       30 mA pads reach 15 pF and 30 pF.

The two-cycle path from core_clk to span_clk is this:

.. code-block:: tcl

   set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_clocks span_clk]
   set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to [get_clocks span_clk]

In the shift model every input and output is related to core_clk at 40 ns,
span_clk included, which is then a data output.

Constraints
-----------

The SDC files name every port and pin one by one, with set_propagated_clock
on each clock, and include the board's drive, load and derates. Use them with
rss_chip.v, whose flat instance names they follow.

Comparison with sign-off
------------------------

``make handoff-compare`` shows that the models agree with sign-off in every
mode. It needs a whole sign-off run of the same layout and grade, with all
three modes, under ``SIGNOFF_OUT`` (``build/signoff`` by default), in the
folder named in `Speed grades`_. It writes one table per mode to
``compare_<mode>.txt`` in the grade's folder of views and fails if any mode
fails.

For each mode and corner, it times a top that holds one rss_chip cell with
that model, under the mode's constraints without the commands that name pins
inside the chip. The functional and BIST tops get the two-cycle span path
above. Each port's worst slack against each clock, on each side, is then
matched with the slack that sign-off gave the same port against the same
clock. Sign-off's span_clk_int is matched with core_clk, to which the model
relates it. Every port is compared except those below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports left out
     - Reason
   * - func, bist
     - core_clk, fig_clk, spi_sclk, span_clk
     - Clocks
   * - func, bist
     - scan_en, test_mode
     - Held by case analysis
   * - shift
     - core_clk
     - Clock
   * - shift
     - fig_clk, spi_sclk, spi_cs_n
     - No check in scan shift, on either side
   * - shift
     - test_mode
     - Held by case analysis

A port that is left out fails the comparison if either side gives it a check,
clocks apart. Three corrections bring the two sides to the same terms.

- The span outputs get back the clock reconvergence credit that sign-off's
  path reports give the span_clk group.
- A check under a bound that ignores clock latency loses the latency that the
  model's arc carries. The session that writes the model also writes, for
  each such port and capture clock, the worst slack as bounded and with the
  latency from the clock pin to each register, both under the board's drive
  (``work/<mode>_<corner>.bounds.tsv``). Their difference is taken off the
  top's slack.
- A clock gate has no clock of its own in sign-off's tables. In scan shift,
  which has one clock, its checks are taken as core_clk's.

Some bounds end in sign-off on pins that are no register: the bond pad of
line_sync, antenna diodes on swath_sync, and the rst_n input of each reset
synchronizer's test mux, whose select is held. The model holds no check at
such a pin. The table lists them with their worst slack, and for any other
port such an end fails. The check also fails when a port of sign-off's design
has no rule, and when a port has no check on either side.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Port slack, 95 checks a corner (func, bist) or 90 (shift)
     - The views' slack, less the latency plus the credit, differs from
       sign-off's by more than 25 ps, or a check is missing on one side
   * - Wire capacitance
     - It differs from sign-off's by more than 0.1%
   * - Ports
     - A port has no rule or no check, a left-out port has one, or a
       compared input ends on a pin without a clock outside a bound

The tolerance of 25 ps covers the slow corner, where the model puts the
forwarded clock about 15 ps later than sign-off does in the hold check.

Results
~~~~~~~

The figures below come from the release 2.2 layout (run 23, built from
f25f22b), with views written by ``make handoff`` and compared with that
run's sign-off of the speed grade; the standard grade's comparison gave the
same counts and residuals. The residual is the views' slack, less the
latency, plus the credit, minus sign-off's. On release 2.1's layout
(run 19) the same comparison gave the same counts, with spi_cs_n removal
30.1 ps off at the slow corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Within 25 ps
     - Largest residual
     - Largest residual of the other checks
   * - func
     - slow_1p08V_125C
     - 94 of 95
     - +30.6 ps, spi_cs_n removal
     - -12.9 ps, span_data[8] hold
   * - func
     - typ_1p20V_25C
     - 95 of 95
     - +16.7 ps, spi_cs_n removal
     - +4.8 ps, spi_mosi hold
   * - func
     - fast_1p32V_m40C
     - 95 of 95
     - +7.8 ps, spi_cs_n removal
     - -1.5 ps, span_data[8] setup
   * - bist
     - slow_1p08V_125C
     - 94 of 95
     - +30.6 ps, spi_cs_n removal
     - -12.9 ps, span_data[8] hold
   * - bist
     - typ_1p20V_25C
     - 95 of 95
     - +16.7 ps, spi_cs_n removal
     - +4.8 ps, spi_mosi hold
   * - bist
     - fast_1p32V_m40C
     - 95 of 95
     - +7.8 ps, spi_cs_n removal
     - -1.5 ps, span_data[8] setup
   * - shift
     - slow_1p08V_125C
     - 90 of 90
     - -8.9 ps, span_clk setup
     -
   * - shift
     - typ_1p20V_25C
     - 90 of 90
     - -5.9 ps, span_data[5] setup
     -
   * - shift
     - fast_1p32V_m40C
     - 90 of 90
     - -1.1 ps, span_clk setup
     -

The bounds of line_sync, swath_sync, rst_n and the figure and scan-in paths
came within 7.9 ps of sign-off after the latency, which was 0.92 to
2.61 ns at the slow corner (run 23). Of the ends that the model cannot
hold, the rst_n input of the span reset synchronizer's test mux is
sign-off's worst rst_n bound: 4.226 ns at 7.5 ns and 5.346 ns at 8.62 ns,
against 4.854 ns and 5.974 ns on the worst register that the model
checks.

The spi_cs_n removal miss
~~~~~~~~~~~~~~~~~~~~~~~~~

The models read the removal check of spi_cs_n better than sign-off by
30.6 ps at the slow corner (30.1 ps on release 2.1's layout), over the 25 ps
tolerance, so ``make handoff-compare`` fails in the functional and BIST
modes. The miss is listed and not hidden.

``make handoff-trace`` finds its cause; the figures below are those of
release 2.2's layout (run 23). It times the check flat on the final DEF, the
views' parasitics and the functional constraints with the board's drive,
once in the router's timer and once in OpenROAD's, which sign-off runs.
OpenROAD's reading equals sign-off's to 0.1 ps. Both timers apply the
derates alike (early on the data, late on the capture clock) and give the
pad the same input slew and delay. The difference lies in two slews, each at
a cell with an input held constant by case analysis:

- On the data path, _37128_ (sg13g2_a21oi_2) has A2 held at 1. OpenROAD gives
  its rising output the early slew of the B1 arc under the condition
  ``!A1 * !A2``, which A2 rules out: 0.109 ns against the router's 0.145 ns,
  so the data reaches the reset pin sooner in OpenROAD.
- On the capture clock, the SPI test clock mux (u_spi_clock_mux, sg13g2_mux2_2)
  has S held at 0. OpenROAD gives its output the late slew of the S arc:
  0.086 ns against the router's 0.065 ns, so the removal check's clock
  arrives later in OpenROAD.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sign-off
     - OpenROAD, flat
     - Router, flat
     - OpenROAD with the router's two slews
     - Models
   * - slow_1p08V_125C
     - 25.9700 ns
     - 25.9700 ns
     - 25.9968 ns
     - 25.9970 ns
     - 26.0006 ns
   * - typ_1p20V_25C
     - 25.5722 ns
     - 25.5722 ns
     - 25.5889 ns
     - 25.5890 ns
     - 25.5889 ns
   * - fast_1p32V_m40C
     - 25.3280 ns
     - 25.3280 ns
     - 25.3358 ns
     - 25.3358 ns
     - 25.3358 ns

With the router's two slews set, OpenROAD reads the router's slack within
0.3 ps at every corner, so the two slews are the whole difference. The
difference grows with the corner's delays because both slews act through
table lookups. The model writer times in the router's session, so a model
carries the router's slews and cannot carry sign-off's. OpenROAD's own
model writer was tried at the slow corner and gave a model within 25 ps on
6 of 82 checks, so it is no stand-in. The tolerance stays at 25 ps.

Checks and failing cases
------------------------

The check of ``make handoff`` reads the ports from rss_chip.v and fails if a
Liberty, LEF or SPEF view lacks one of them or gives it another direction, if
an SDC file names a port that does not exist, if the GDS has another top
cell, or if the netlist holds a physical-only cell. The copy of each mode's
constraints for its model fails if it finds no driving cell to leave out or
one remains.

.. list-table::
   :header-rows: 1

   * - Target
     - Case
     - Must give
   * - ``make handoff-case``
     - A timing model without spi_miso
     - A missing port
   * - ``make handoff-case``
     - Mode constraints without the board's file
     - No driving cell to leave out
   * - ``make handoff-compare-case``
     - The functional slow port slacks of run 14 without span_valid and with
       fig_data[3]'s setup slack 50 ps higher, read with the typical SPEF
     - A wrong wire capacitance, a slack out of tolerance and two unmatched
       checks
   * - ``make handoff-compare-case``
     - The scan shift slow port slacks of run 19 with span_data[0]'s hold
       slack 50 ps lower, without fig_data[7]'s setup and with a check on
       test_mode
     - A scan-out slack out of tolerance, an unmatched scan-in check and a
       check on a held pin
   * - ``make handoff-compare-case``
     - The build's functional slow views with line_sync taken out of the
       bounds
     - line_sync out by its latency, and its bond-pad end unexplained

Run 20: the five findings on release 2.1's layout
==================================================

Release 2.1 (b3813d7, run 19) left ``make signoff`` with two failed steps in
either grade, and four more weaknesses that a block owner taking it over
would meet. This run read each of them on release 2.1's layout (the build
folder of run 19, checked out at b3813d7) and tried the fixes that runs 21
and 22 then built from a clean checkout. Figures marked "flow" are the
routing stage's own timing; "sign-off" figures come from sign-off's slack
tables of run 19 or of ``signoff run --only`` on the trial's DEF.

The machine was shut down during the last trial (T4 below). Its build
folders were lost with it, so T4 has no figures.

Finding 1: core_clk skew
------------------------

Run 19's routed tree gives core_clk an insertion delay of 3.087, 3.192 and
3.426 ns (earliest, mean, latest register) at the slow corner on
``make check-layout``'s timing, a skew of 0.339 ns against the plan's
0.3 ns. Read leaf by leaf:

- The latest leaves hang behind the group buffer's two wide clock gates,
  ``g_group[0]`` and ``g_group[2]``. Each gates 392 registers spread over
  1,400 to 1,560 um, and their trunks run 600 to 1,530 um round the SRAM
  rows; one fanout-2 trunk is 1,528 um long once routed.
- The tree stage balances the leaves on the placement estimate. After its
  balancing the estimate spread the leaves from -0.065 to +0.109 ns about
  their mean; once routed they spread from -0.105 to +0.233 ns. The
  difference, leaf by leaf, has a standard deviation of 0.029 ns and reaches
  +0.19 ns on the gated trunks. The estimate can't see the detours that the
  routes take round the SRAM rows.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - T1
     - Balance the leaves on the global routes of the clock nets instead of
       the placement estimate
     - Stopped: the global routes detoured the clock nets (0.447 pF on one
       trunk) and put leaves at 4.43 ns
   * - T2
     - Split each wide clock gate into copies of 400-um bands (25 copies)
     - Routed skew 0.342 ns, no gain; the mean insertion fell 0.16 ns and
       the latest leaves moved to ungated leaves near y = 1,115 to 1,150 um;
       setup +0.131 ns (flow). Reverted.
   * - T3
     - After detailed routing, one round of the leaf balancing on the
       extraction, each changed net routed again
     - 589 leaves delayed; skew 0.305 ns (3.116, 3.235 and 3.420 ns),
       setup +0.393 ns and hold +0.113 ns (flow). The earliest leaves were
       not delayed.
   * - T4
     - T3 with a second round
     - Lost with the machine

Finding 2: the flow's port timing
---------------------------------

``make correlate`` now times the five worst setup and hold paths of each
port class in every mode that times it (figure inputs, scan inputs, span
outputs, status outputs, fig_ready, SPI, scan outputs), flow beside
sign-off. On release 2.1's layout, with the router's own extractor as the
flow had it, 129 of the 150 port paths of a grade read more than 50 ps away
from sign-off. All three named causes came from that extractor:

- It counted the pad cell's and bond pad's pin metal as 1.62 pF of wire on
  every port net, on top of the pad pin capacitance that the Liberty view
  already holds. That slowed each input pad's driver by about 0.88 ns.
- The same metal on the core_clk pad's net slowed the whole core_clk tree
  by about 0.9 ns. That is the figure clock's "latency in a bound" and the
  status outputs' "ideal clock" of the finding: both went away with the
  metal.

With OpenROAD's extraction, which sign-off runs, port nets carry no wire,
and every class reads within 27 ps of sign-off in both grades (150 paths a
grade). The extraction now stops when a port net carries more than 0.01 pF
of extracted metal (03c05b5, with a failing case).

The routing stage was then tried from run 19's clock tree with each cut of
``constraints/rss_chip_flow.sdc`` on or off (three threads, flow figures):

.. list-table::
   :header-rows: 1

   * - Scan inputs cut
     - Status outputs cut
     - Setup, worst
   * - yes
     - yes
     - +0.236 ns (run 19)
   * - no
     - no
     - -0.501 ns
   * - yes
     - no
     - +0.410 ns
   * - no
     - yes
     - -0.146 ns

The status outputs are timed in repair again. The scan inputs' cut stays,
for a reason of its own: in the functional and BIST modes scan_en is held
low, so the setup check of fig_data at a chain's first scan data pin guards
no capture. Timed, those long paths pull the slack-weighted global routes
and the setup repair away from the group buffer to merge paths. Sign-off
still times them, and the shift mode, where they capture, is repaired as
before.

Finding 4: the views
--------------------

``make handoff`` now writes a timing model of the functional, BIST and shift
modes at each corner, and ``make handoff-compare`` compares every port that
a model holds, asynchronous inputs and scan paths included, against
sign-off's run of that mode. On release 2.1's layout the shift models agree
within 8.2 ps on all 270 checks, and the functional and BIST models within
12.3 ps on all checks but one: spi_cs_n removal at the slow corner, 30.1 ps
off.

``make handoff-trace`` times that check flat, in the router's timer and in
OpenROAD's, which sign-off runs, on the same DEF, parasitics and
constraints. They differ by 26.3, 14.0 and 7.8 ps at the slow, typical and
fast corners. The derates and the pad's input slew are applied alike. The
whole difference lies in two slews at cells with an input held by case
analysis: the a21oi ``_37128_`` with A2 at 1 on the data path (-18.9 ps) and
the SPI test clock mux with S at 0 on the clock path (+7.4 ps). OpenROAD
takes the slews of the arcs that the constant disables; the router doesn't.
Given the router's two slews, OpenROAD reads the router's slack within
0.3 ps at every corner. The model writer times in the router, so it can't
carry sign-off's slews, and the miss stays listed.

Finding 5: one call for both grades
-----------------------------------

``make signoff-grades`` builds the layout once and then runs the whole
sign-off and every project step under each grade's configuration. The
layout's thread count is kept in ``build/flow/threads``, so the steps of the
second grade run no layout stage again. Every stage, the synthesis, the GDS,
the ECO stage and the picture write into a folder of their own and move
their results into place when they end well, so a stopped step leaves the
last good database where it was. These were tried with stand-in tools only;
runs 21 and 22 are their first full calls.
